# Timing ECO on the routed database, with parasitics extracted from its wires
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/common.tcl
read_stage $::env(STAGE_DIR)/route.odb
source $platform/fastroute.tcl
set_propagated_clock [all_clocks]
set reports $::env(STAGE_DIR)/eco
file mkdir $reports
set block [ord::get_db_block]

# ASAP7 has one set of extraction rules, so both corners read the same SPEF.
# It is read for each corner, because a single read leaves the fast corner's
# hold a few ps off.
define_process_corner -ext_model_index 0 X
proc read_corners {file} {
  foreach corner {slow fast} {
    read_spef -corner $corner $file
  }
}

proc read_extracted {file} {
  extract_parasitics -ext_model_file $::kit/rcx_patterns.rules
  write_spef $file
  read_corners $file
}

proc report_slack {file} {
  report_worst_slack -max -digits 1 > $file
  report_worst_slack -min -digits 1 >> $file
  report_tns -digits 1 >> $file
}

# Repairs estimate the nets they change from the global route, and the SPEF
# read afterwards stands for every other net.
remove_fillers
global_route -start_incremental
estimate_parasitics -global_routing
read_extracted $reports/route.spef
report_slack $reports/slack_before.txt
report_checks -path_delay max -scenes slow -group_path_count 5 -format end -digits 1 > $reports/setup_before.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -format end -digits 1 > $reports/hold_before.txt

# Each signal net's pins, with their cells' masters and places. A net whose
# entry differs after the repair loses its wires and is routed again.
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        {*}[$inst getLocation] [$inst getOrient]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

proc cell_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

set nets_before [net_signatures]
set masters_before [cell_masters]

# setup first, then hold with the hold buffers freed
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_passes 6 -skip_buffer_removal
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin 2 -max_buffer_percent 2
set_dont_use [get_lib_cells */HB*]

# Cells that kept their master are held while the new and resized ones are
# legalized, so that the rest of the routing stays valid.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters_before $name]
      && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
global_connect

set rerouted 0
dict for {name pins} [net_signatures] {
  if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq $pins} continue
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco: $rerouted nets to route again, [llength $held] cells held"
global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion.rpt

detailed_route -output_drc $reports/drc.rpt -verbose 1
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
check_antennas -report_file $reports/antenna.rpt

read_extracted $reports/eco.spef

# Macro branches
# A macro pair less than 38 ps ahead of its feeding registers at FF (DR12 asks
# for 35) gets its branch buffers in SLVT. The flavours share a footprint, so
# the branch keeps its wires. This comes last because the repairs refuse to
# start with the swapped nets' estimates stale (EST-0104).
source $::env(FLOW_SCRIPTS)/clock_arrival.tcl
set branch_offsets [open $reports/macro_offsets.txt w]
set late_branches {}
foreach master {fakeregfile_64x64 fakeram7_128x64 fakeram7_64x256} {
  foreach macro [get_cells -filter "ref_name == $master"] {
    lassign [macro_clock_pins $macro] clock_pins register_pins
    set times [macro_offset $clock_pins $register_pins fast min]
    if {![llength $times]} {
      error "eco: no FF clock arrivals for [get_full_name $macro]"
    }
    puts $branch_offsets [format "%s %.1f" [get_full_name $macro] [lindex $times 2]]
    if {[lindex $times 2] >= 38.0} continue
    foreach pin $clock_pins {
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {[regexp {^core_clk_macro_(\d+)$} [$net getName] -> index]} {
        lappend late_branches $index
      }
    }
  }
}
foreach index [lsort -unique $late_branches] {
  foreach inst [$block getInsts] {
    if {![regexp "^core_clk_macro_(launch|buffer|delay)_${index}(_\\d+)?$" [$inst getName]]} continue
    set name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_L$} $name _ASAP7_75t_SL faster]} continue
    $inst swapMaster [[ord::get_db] findMaster $faster]
    puts "eco: [$inst getName] $name -> $faster"
  }
}
close $branch_offsets

# fill again next to the new flavour
if {[llength $late_branches]} {
  remove_fillers
  filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
  global_connect
  check_placement -verbose
}

report_slack $reports/slack_after.txt
report_checks -path_delay max -scenes slow -group_path_count 5 -format end -digits 1 > $reports/setup_after.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -format end -digits 1 > $reports/hold_after.txt
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {fanout cap slew} -digits 1 > $reports/setup_paths.txt

write_stage eco
