set platform $::env(PLATFORM_DIR)

# the flow's constraints, power grid and memory clock targets: release 1.0's unless a level
# names its own
proc flow_setting {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}
set flow_sdc [flow_setting FLOW_SDC constraints/flow.sdc]

# setup margin of the repairs after the tree and at global route, none unless a level names one
proc setup_margin {} {
  set margin [flow_setting REPAIR_SETUP_MARGIN 0]
  expr {$margin == 0 ? {} : [list -setup_margin $margin]}
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef

# setup at the slow corner, hold at the fast one
# The memories have a typical view only, so it stands in at both corners.
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {RVT LVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$date.lib.gz
    }
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
}
