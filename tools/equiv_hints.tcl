set hints_dir [lindex $argv 0]
set argv [lrange $argv 1 end]

# the flow's own synthesis, with its inner stages written as hints for eqcheck
# The stages leave the netlist as it is, byte for byte, so the hints fit the flow's netlists.
rename synthesize synthesize_flow
proc synthesize {args} {
  synthesize_flow {*}$args -stages $::hints_dir
}

source tools/synth.tcl
write_hints $hints_dir
