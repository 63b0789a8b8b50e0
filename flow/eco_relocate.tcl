# Detour cells on the failing setup paths, moved on the routed database
#
# After both ECO rounds and the swaps of run 037, every setup miss at SS (eight
# endpoints, -47.6 to -120.8 ps) ran through one AO21 cell that the placer had
# left 105 um from both its critical input's driver and its one load, which
# sat 3 um apart; its two other inputs, local to it, had 392 and 498 ps of
# slack. Repair_timing buffered around it in both rounds and never moved it.
# On each failing path at SS, a cell is moved here when the way from its
# critical driver through it to its loads is at least 50 um longer than the
# straight way, and each of its other inputs has 250 ps of slack or more. It
# goes to the midpoint between that driver and its loads' centroid.
# With one such cell moved, the next worst paths at SS on run 037's layout ran
# through the same AO21 of the other banks, so the search runs again on the
# new placement, up to four times. The search times on placement
# estimates of every net (the ECO rounds' wire model), since an extraction
# says nothing of a moved cell's nets; they read worse than the extraction
# (-165.0 against -120.8 ps on run 037's final layout), so they find a superset
# of the failing paths. Only the moved cells are legalized. Every wire is then
# laid again from the global routes, as in the later ECO rounds
# (flow/eco.tcl), whose route, fill and swap stages follow, and the swaps
# judge slew and timing on the new extraction.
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
# Estimates read 44 ps worse than the extraction on run 037's worst path, and
# paths that miss by less are left to the swap stage after the route.
set move_slack -25.0
set buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set path_limit 200
set passes 4

proc report_slack {file} {
  report_worst_slack -max -digits 1 > $file
  report_worst_slack -min -digits 1 >> $file
  report_tns -digits 1 >> $file
}

remove_fillers
set scene [sta::find_scene slow]
set_wire_rc -signal -resistance [expr {[est::wire_signal_resistance $scene] * 1e-9}] \
  -capacitance [expr {[est::wire_signal_capacitance $scene] * 1e9 * 1.2}]
global_route -start_incremental
estimate_parasitics -placement
read_sdc $::env(FLOW_SDC)
report_slack $reports/slack_before.txt
report_checks -path_delay max -scenes slow -group_path_count 5 -format end -digits 1 > $reports/setup_before.txt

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
set buffer_index 0
for {set pass 1} {$pass <= $passes} {incr pass} {
  set found [dict create]
  # The endpoints are named first, and each path's pins are read at once, since
  # a later query leaves the found paths stale.
  set endpoints {}
  foreach path [find_timing_paths -path_delay max -slack_max $move_slack -group_path_count $path_limit -endpoint_path_count 1] {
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
      if {[dict exists $moves $name] || [dict exists $found $name]} continue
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
        puts $log [format "pass %d: kept %s (%s): detour %.1f um, other inputs %.1f ps, on %s" $pass $name [$master getName] $detour $others $endpoint]
        dict set found $name kept
        continue
      }
      set target [list [expr {([lindex $from 0] + [lindex $loads 0]) / 2}] [expr {([lindex $from 1] + [lindex $loads 1]) / 2}]]
      dict set found $name [list $target $detour $others $endpoint [get_property $in_pin slack_max] [[$in_iterm getMTerm] getName]]
    }
  }

  # A cell goes with its lower left corner half its size off the target, and
  # the legalizer puts it on the nearest free site. Each of its other inputs
  # is fed through a buffer left at its old place, so that the driver's other
  # loads keep the net they had: on run 037's layout, moving the AO21s without
  # the buffers stretched an INVx1's net of four loads by 105 um, and setup at
  # a tag array's write data read -111 ps (TNS -30 ns on estimates). A tie
  # cell on such an input moves with the cell.
  set count 0
  dict for {name move} $found {
    if {$move eq "kept"} continue
    lassign $move target detour others endpoint slack
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set x [expr {int([lindex $target 0] * 1000 - ([$box xMax] - [$box xMin]) / 2)}]
    set y [expr {int([lindex $target 1] * 1000 - ([$box yMax] - [$box yMin]) / 2)}]
    puts $log [format "pass %d: move %s (%s) from %.1f,%.1f toward %.1f,%.1f: detour %.1f um, other inputs %s ps, critical input %.1f ps, on %s" \
      $pass $name [[$inst getMaster] getName] [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] \
      {*}$target $detour [expr {$others eq "" ? "none" : [format %.1f $others]}] $slack $endpoint]
    set old_location [$inst getLocation]
    $inst setLocation $x $y
    dict set moves $name $move
    incr count
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set source [$iterm getNet]
      set driver ""
      foreach other [$source getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver eq ""} continue
      set driver_master [[$driver getMaster] getName]
      if {[string match TIE* $driver_master]} {
        $driver setLocation $x $y
        dict set moves [$driver getName] tie
        puts $log "pass $pass:   tie cell [$driver getName] moved with it"
        continue
      }
      # the critical input keeps its net
      if {[lindex $move 5] eq [[$iterm getMTerm] getName]} continue
      while {[$block findInst relocate_buffer_$::buffer_index] ne "NULL" || [$block findNet relocate_net_$::buffer_index] ne "NULL"} {
        incr ::buffer_index
      }
      set buffer [odb::dbInst_create $block $buffer_master relocate_buffer_$::buffer_index]
      $buffer setLocation {*}$old_location
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block relocate_net_$::buffer_index]
      $iterm disconnect
      $iterm connect $net
      [$buffer findITerm A] connect $source
      [$buffer findITerm Y] connect $net
      dict set moves [$buffer getName] buffer
      puts $log "pass $pass:   [[$iterm getMTerm] getName] fed through [$buffer getName] ([$buffer_master getName]) from [$driver getName] ($driver_master)"
    }
  }
  if {$count == 0} break
  estimate_parasitics -placement
  puts $log [format "pass %d: %d cells moved, setup WNS %.1f ps at SS on estimates" $pass $count [get_property [lindex [find_timing_paths -path_delay max -sort_by_slack] 0] slack]]
  flush $log
}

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
puts $log "[dict size $moves] cells moved or added, [llength $held] cells held"
close $log
puts "eco_relocate: [dict size $moves] cells moved or added"

estimate_parasitics -placement
report_slack $reports/slack_repaired.txt
report_checks -path_delay max -scenes slow -group_path_count 5 -format end -digits 1 > $reports/setup_repaired.txt
report_check_types -max_slew -max_capacitance -violators > $reports/electrical_repaired.txt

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
