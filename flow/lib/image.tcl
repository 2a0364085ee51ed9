foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

set options {}
switch $::env(IMAGE_VIEW) {
  placement {
    # cells under the placement density map, with the wires hidden
    foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
      lappend options -display_option [list Layers/$layer false]
    }
    lappend options -display_option [list "Heat Maps/Placement Density" true]
  }
  grid {
    # supply straps from M5 up
    foreach layer {M1 M2 M3 M4} {
      lappend options -display_option [list Layers/$layer false]
    }
    lappend options -display_option [list Nets/Signal false] -display_option [list Nets/Clock false]
  }
  clock {
    # clock nets alone
    lappend options -display_option [list Nets/Signal false] -display_option [list Nets/Power false] \
      -display_option [list Nets/Ground false]
  }
}
save_image -resolution $::env(IMAGE_RESOLUTION) {*}$options $::env(IMAGE_FILE)
