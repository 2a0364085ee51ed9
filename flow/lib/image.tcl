foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# the power grid would hide the cells
set hidden {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -resolution $::env(IMAGE_RESOLUTION) {*}$hidden $::env(IMAGE_FILE)
