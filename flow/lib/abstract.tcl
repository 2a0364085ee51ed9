source $::env(FLOW_DIR)/lib/common.tcl

read_db $build_dir/6_final.odb
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$design.lef
