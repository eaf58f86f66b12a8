# a stage of release 1.0's flow on the tap
# Those scripts read the kit's views alone, so the block's Liberty views are read right after the
# database, at the stage's corners: both in a layout stage, one in a view's session.
rename read_db read_layout_db
proc read_db {args} {
  read_layout_db {*}$args
  if {[info exists ::env(VIEW_CORNER)]} {
    read_liberty $::env(BLOCK_LIB_[string toupper $::env(VIEW_CORNER)])
  } else {
    foreach corner {slow fast} {
      read_liberty -corner $corner $::env(BLOCK_LIB_[string toupper $corner])
    }
  }
}

# The last setup repair of release 1.0's ECO stage aims at 0 ps, and the hold buffers and wires
# after it took the tap to -0.08 ps. At the tap that repair keeps a margin instead.
if {[info exists ::env(TAP_SETUP_MARGIN)]} {
  rename repair_timing flow_repair_timing
  proc repair_timing {args} {
    if {$args eq {-setup -setup_margin 0}} {
      set args [list -setup -setup_margin $::env(TAP_SETUP_MARGIN)]
    }
    flow_repair_timing {*}$args
  }
}
source $::env(TAP_STAGE)
