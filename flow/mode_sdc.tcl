source flow/libraries.tcl
set build $::env(BUILD_DIR)
set mode $::env(VIEW_MODE)
read_db $build/final.odb

# the mode's constraints as the timer reads them behind the built tree
set ::clock_tree_built 1
read_sdc [flow_setting VIEW_SDC constraints/$mode.sdc]
set_propagated_clock [all_clocks]
write_sdc $build/views/sutlej_mdr_$mode.sdc
