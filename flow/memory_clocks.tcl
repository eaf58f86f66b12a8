proc read_memory_clock_targets {path} {
  set kinds {}
  set memories {}
  set file [open $path]
  foreach line [split [read $file] \n] {
    set line [string trim [regsub {#.*} $line {}]]
    if {$line eq ""} continue
    switch -- [lindex $line 0] {
      kind { dict set kinds [lindex $line 1] [dict create {*}[lrange $line 2 end]] }
      memory { dict set memories [lindex $line 1] [lindex $line 2] }
      default { error "$path: cannot read '$line'" }
    }
  }
  close $file
  return [list $kinds $memories]
}

# early and late arrival of the rising edge of clk at a pin
proc clock_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text all early late]} {
    error "no arrival of clk at [get_full_name $pin] in the $corner corner"
  }
  return [list $early $late]
}

proc mid_arrival {pin corner} {
  lassign [clock_arrival $pin $corner] early late
  expr {($early + $late) / 2.0}
}

proc memory_instances {block} {
  lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}
}
