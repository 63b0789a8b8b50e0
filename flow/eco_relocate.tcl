# Detour cells on the failing setup paths, moved on the routed database
#
# After both ECO rounds and the swaps of run 037, every setup miss at SS (eight
# endpoints, -47.6 to -120.8 ps) ran through one AO21 cell that the placer had
# left 105 um from both its critical input's driver and its one load, which
# sat 3 um apart; its two other inputs, local to it, had 392 and 498 ps of
# slack. Repair_timing buffered around it in both rounds and never moved it.
# On each failing path at SS, a cell is moved here when the way from its
# critical driver through it to its loads is at least RELOCATE_DETOUR_UM longer
# than the straight way, and each of its other inputs has RELOCATE_SLACK_PS or
# more. It goes to the midpoint between that driver and its loads' centroid,
# and only new, moved and resized cells are legalized. Every wire is then laid
# again from the global routes, as in the later ECO rounds (flow/eco.tcl),
# whose route and fill stages follow.
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/common.tcl
read_stage $::env(STAGE_DIR)/route.odb
source $::env(FLOW_SCRIPTS)/routing_layers.tcl
source $::env(FLOW_SCRIPTS)/clock_arrival.tcl
set_propagated_clock [all_clocks]
set reports $::env(STAGE_DIR)/eco
file mkdir $reports
set block [ord::get_db_block]

set detour_limit 50.0
set slack_limit 250.0
set path_limit 200

proc report_slack {file} {
  report_worst_slack -max -digits 1 > $file
  report_worst_slack -min -digits 1 >> $file
  report_tns -digits 1 >> $file
}

# The same estimates and extraction as an ECO round: estimates for the nets
# that change, the routed database's extraction for every other net.
remove_fillers
set scene [sta::find_scene slow]
set_wire_rc -signal -resistance [expr {[est::wire_signal_resistance $scene] * 1e-9}] \
  -capacitance [expr {[est::wire_signal_capacitance $scene] * 1e9 * 1.2}]
global_route -start_incremental
estimate_parasitics -placement
# ECO_ROUTE_SPEF names an extraction of this same routed database to reuse.
if {[info exists ::env(ECO_ROUTE_SPEF)]} {
  set route_spef $::env(ECO_ROUTE_SPEF)
} else {
  set route_spef $reports/route.spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit/rcx_patterns.rules
  write_spef $route_spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $route_spef
}
read_sdc $::env(FLOW_SDC)
report_slack $reports/slack_before.txt
report_checks -path_delay max -scenes slow -group_path_count 5 -format end -digits 1 > $reports/setup_before.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -format end -digits 1 > $reports/hold_before.txt

# pin position in um
proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# centroid of the loads of an output pin, in um
proc load_centroid {iterm} {
  set xs 0.0
  set ys 0.0
  set count 0
  foreach load [[$iterm getNet] getITerms] {
    if {![$load isInputSignal]} continue
    lassign [pin_xy $load] x y
    set xs [expr {$xs + $x}]
    set ys [expr {$ys + $y}]
    incr count
  }
  foreach bterm [[$iterm getNet] getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {!$found} continue
    set xs [expr {$xs + $x / 1000.0}]
    set ys [expr {$ys + $y / 1000.0}]
    incr count
  }
  if {$count == 0} {
    return ""
  }
  return [list [expr {$xs / $count}] [expr {$ys / $count}]]
}

# worst setup slack at SS through any input of a cell other than one, in ps
proc other_inputs_slack {in_pin} {
  set worst ""
  set skip [get_full_name $in_pin]
  foreach pin [get_pins -of_objects [get_cells -of_objects $in_pin] -filter "direction==input"] {
    if {[get_full_name $pin] eq $skip} continue
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || $slack > 1e6} continue
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc cell_placements {} {
  set placements [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set placements [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $placements
}
set placements_before [cell_placements]

set log [open $reports/relocations.txt w]
set moves [dict create]
# The endpoints are named first, and each path's pins are read at once, since a
# later query leaves the found paths stale.
set endpoints {}
foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count $path_limit -endpoint_path_count 1] {
  lappend endpoints [get_full_name [get_property $path endpoint]]
}
foreach endpoint [lsort -unique $endpoints] {
  set worst [lindex [find_timing_paths -path_delay max -to [get_pins $endpoint] -endpoint_path_count 1] 0]
  set pins [lmap point [get_property $worst points] {get_property $point pin}]
  for {set index 1} {$index + 1 < [llength $pins]} {incr index} {
    set driver_pin [lindex $pins $index-1]
    set in_pin [lindex $pins $index]
    set out_pin [lindex $pins $index+1]
    if {[$driver_pin is_top_level_port] || [$in_pin is_top_level_port] || [$out_pin is_top_level_port]} continue
    set in_iterm [sta::sta_to_db_pin $in_pin]
    set out_iterm [sta::sta_to_db_pin $out_pin]
    set driver_iterm [sta::sta_to_db_pin $driver_pin]
    if {$in_iterm eq "NULL" || $out_iterm eq "NULL" || $driver_iterm eq "NULL"} continue
    set inst [$in_iterm getInst]
    if {[$out_iterm getInst] ne $inst || ![$in_iterm isInputSignal] || ![$out_iterm isOutputSignal]} continue
    set name [$inst getName]
    if {[dict exists $moves $name]} continue
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed] || [$inst getPlacementStatus] ne "PLACED"} continue
    set loads [load_centroid $out_iterm]
    if {$loads eq ""} continue
    set from [pin_xy $driver_iterm]
    set here [pin_xy $in_iterm]
    set detour [expr {[distance $from $here] + [distance $here $loads] - [distance $from $loads]}]
    if {$detour < $detour_limit} continue
    set others [other_inputs_slack $in_pin]
    if {$others ne "" && $others < $slack_limit} {
      puts $log [format "kept %s (%s): detour %.1f um, other inputs %.1f ps, on %s" $name [$master getName] $detour $others $endpoint]
      continue
    }
    set target [list [expr {([lindex $from 0] + [lindex $loads 0]) / 2}] [expr {([lindex $from 1] + [lindex $loads 1]) / 2}]]
    dict set moves $name [list $target $detour $others $endpoint [get_property $in_pin slack_max]]
  }
}

# A cell goes with its lower left corner half its size off the target, and the
# legalizer puts it on the nearest free site.
dict for {name move} $moves {
  lassign $move target detour others endpoint slack
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set x [expr {int([lindex $target 0] * 1000 - ([$box xMax] - [$box xMin]) / 2)}]
  set y [expr {int([lindex $target 1] * 1000 - ([$box yMax] - [$box yMin]) / 2)}]
  puts $log [format "move %s (%s) from %.1f,%.1f toward %.1f,%.1f: detour %.1f um, other inputs %s ps, critical input %.1f ps, on %s" \
    $name [[$inst getMaster] getName] [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] \
    {*}$target $detour [expr {$others eq "" ? "none" : [format %.1f $others]}] $slack $endpoint]
  $inst setLocation $x $y
}

# Slew and capacitance on the moved cells' nets, with the ECO rounds' margins
# and the scan ports' case analysis lifted (flow/eco.tcl).
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 20 -cap_margin 20
read_sdc $::env(FLOW_SDC)

# Cells that kept their master and place are held (flow/eco.tcl).
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moves $name] && [dict exists $placements_before $name]
      && [dict get $placements_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
global_connect
dict for {name move} $moves {
  set box [[$block findInst $name] getBBox]
  puts $log [format "placed %s at %.1f,%.1f" $name [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
}
puts $log "[dict size $moves] cells moved, [llength $held] cells held"
close $log
puts "eco_relocate: [dict size $moves] cells moved"

report_slack $reports/slack_repaired.txt
report_checks -path_delay max -scenes slow -group_path_count 5 -format end -digits 1 > $reports/setup_repaired.txt

global_route -end_incremental -congestion_report_file $reports/congestion.rpt -verbose
set destroyed 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  odb::dbWire_destroy $wire
  incr destroyed
}
puts "eco_relocate: wires of $destroyed nets removed"
write_stage eco_placed
