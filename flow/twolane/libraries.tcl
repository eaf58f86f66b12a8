source flow/libraries.tcl

# the lane block's abstract and its views at both corners
read_lef $::env(BLOCK_LEF)
foreach {corner view} [list slow $::env(BLOCK_LIB_SLOW) fast $::env(BLOCK_LIB_FAST)] {
  if {[file exists $view]} {
    read_liberty -corner $corner $view
  } elseif {![flow_setting BLOCK_UNTIMED 0]} {
    error "no $corner view of the lane block at $view"
  }
}
