set_thread_count $::env(THREADS)

# Every corner is read into one session, so that a port budget's reference pin is the one that
# lies nearest the mean clock arrival across all three.
set corners {SS TT FF}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(${corner}_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(DATABASE)

# parasitics, one file a corner or one for all, and none for the read-back
set spefs $::env(SPEF_FILES)
if {[llength $spefs] == 1} {
  read_spef [lindex $spefs 0]
} elseif {[llength $spefs] > 1} {
  foreach corner $corners spef $spefs {
    read_spef -corner $corner $spef
  }
}

# The mode is read as sign-off reads it, with the clock tree built, and written back with every
# sourced file and computed budget resolved.
set ::clock_tree_built 1
foreach sdc $::env(MODE_SDC) {
  read_sdc $sdc
}
write_sdc $::env(OUTPUT)
