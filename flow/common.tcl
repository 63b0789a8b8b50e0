# Views, corners and parasitics for every OpenROAD stage
set kit $::env(FLOW_HOME)/platforms/asap7
set platform $::env(PLATFORM_DIR)
set macros {fakeregfile_64x64 fakeram7_128x64 fakeram7_64x256}
set_thread_count $::env(FLOW_THREADS)

# The macros have one typical view, which stands in at every corner. Stages
# time at SS and FF, and checks may load TT as well through FLOW_CORNERS.
set corners [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : {slow fast}}]
define_corners {*}$corners
foreach corner $corners {
  set suffix [dict get {slow SS typical TT fast FF} $corner]
  foreach flavour {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty -corner $corner $platform/lib/${group}_${flavour}_${suffix}.lib
    }
  }
  foreach macro $macros {
    read_liberty -corner $corner $kit/lib/NLDM/$macro.lib
  }
}

# Kit cells the flow never places: those the kit bars, clock gates outside the
# RTL's wrapper, and flops without a scan twin.
proc constrain_design {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* DFFHQN* DFFLQN*}
  read_sdc $::env(FLOW_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
}

proc read_stage {db} {
  read_db $db
  constrain_design
}

proc write_stage {name} {
  write_db $::env(STAGE_DIR)/$name.odb
}
