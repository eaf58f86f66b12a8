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
source $::env(TAP_STAGE)
