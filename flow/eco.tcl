# Timing ECO on the routed database, with parasitics extracted from its wires
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/common.tcl
read_stage $::env(STAGE_DIR)/route.odb
source $::env(FLOW_SCRIPTS)/routing_layers.tcl
source $::env(FLOW_SCRIPTS)/clock_arrival.tcl
source $::env(FLOW_SCRIPTS)/macro_branch.tcl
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

# Repairs estimate the nets they change from their placement, and the SPEF
# read afterwards stands for every other net. The estimate's wire capacitance
# is raised by a fifth: on run 030's final layout, extraction gave the signal
# nets of 60 to 200 um (1,821 in a sample of 8,116) a median of 1.18 to 1.22
# times the placement estimate's wire capacitance, and the worst read buffer
# write path read +32.9 ps on estimates against -45.8 ps extracted.
remove_fillers
set scene [sta::find_scene slow]
set_wire_rc -signal -resistance [expr {[est::wire_signal_resistance $scene] * 1e-9}] \
  -capacitance [expr {[est::wire_signal_capacitance $scene] * 1e9 * 1.2}]

# In the first round the global router is left out until the edits are done:
# on run 024's routed database its incremental mode missed the routes to the
# buffered scan-enable pins (EST-0026), and after repair_design its
# incremental route ended congested and dropped every route, so the next
# estimate stopped (EST-0005). Later rounds (ECO_KEEP_GUIDES) make no such
# edits, and keep the global routes of every net that they leave alone.
set keep_guides [expr {[info exists ::env(ECO_KEEP_GUIDES)] && $::env(ECO_KEEP_GUIDES)}]
if {$keep_guides} {
  global_route -start_incremental
}
estimate_parasitics -placement
# ECO_ROUTE_SPEF names an extraction of this same routed database to reuse.
if {[info exists ::env(ECO_ROUTE_SPEF)]} {
  set route_spef $::env(ECO_ROUTE_SPEF)
  read_corners $route_spef
} else {
  set route_spef $reports/route.spef
  read_extracted $route_spef
}

# The SDC measures the registers' mean clock arrival, from which the port
# budgets count, when it is read. It is read again on the extracted wires, as
# sign-off reads it. With the arrival from before the SPEF, hold at
# member3.response_id[4]_reg read -5.6 ps here and -25.8 ps on re-reading (run 018).
read_sdc $::env(FLOW_SDC)
report_slack $reports/slack_before.txt
report_checks -path_delay max -scenes slow -group_path_count 5 -format end -digits 1 > $reports/setup_before.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -format end -digits 1 > $reports/hold_before.txt

proc cell_placements {} {
  set placements [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set placements [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $placements
}

set placements_before [cell_placements]

# Constant nets
# Placement buffered some tie nets (a TIELOx1 drove eight flops and twelve
# buffers, 7.9 ns of slew). The buffers go, and every cell input gets a tie
# cell of its own beside it. repair_tie_fanout crashes on this database
# (SIGFPE in the detailed placer's grid), so the cells are made here.
set ties {}
set tie_buffers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^TIE(LO|HI)} $master -> level]} continue
  set port [expr {$level eq "LO" ? "L" : "H"}]
  lappend ties [list $inst $port]
  set pending [list [[$inst findITerm $port] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^BUF} [[$load getMaster] getName]]} continue
      lappend tie_buffers [$load getName]
      lappend pending [[$load findITerm Y] getNet]
    }
  }
}
if {[llength $tie_buffers]} {
  remove_buffers {*}[lsort -unique $tie_buffers]
}
set new_ties 0
foreach tie $ties {
  lassign $tie inst port
  set net [[$inst findITerm $port] getNet]
  if {$net eq "NULL"} continue
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  foreach iterm [lrange $loads 1 end] {
    set name [$inst getName]_load$new_ties
    set copy [odb::dbInst_create $block [$inst getMaster] $name]
    $copy setLocation {*}[[$iterm getInst] getLocation]
    $copy setPlacementStatus PLACED
    set copy_net [odb::dbNet_create $block ${name}_net]
    $iterm disconnect
    $iterm connect $copy_net
    [$copy findITerm $port] connect $copy_net
    incr new_ties
  }
}
global_connect
puts "eco: [llength $tie_buffers] buffers removed from constant nets, $new_ties tie cells added"

# Reset inputs
# In shift mode the reset ports are timed like data, and core_rst_n reached its
# synchronizer 45 ps inside the removal window at SS (run 015), fabric_rst_n
# 4.9 ps (run 030). Two HB4 delay cells ahead of each synchronizer's reset pins
# add about 120 ps at SS and 55 ps at FF; the functional bound on the reset
# path is a full core period. insert_buffer crashes here like
# repair_tie_fanout, so the cells are made here too, beside the synchronizer.
# The second round finds them in place.
set delay_cell [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
foreach domain {core fabric} {
  set reset_pins [lmap pin [get_pins ${domain}_reset_sync.stages*_reg/RESETN] {sta::sta_to_db_pin $pin}]
  set location [[[lindex $reset_pins 0] getInst] getLocation]
  foreach stage {0 1} {
    if {[$block findInst ${domain}_reset_delay_$stage] ne "NULL"} continue
    set source [[lindex $reset_pins 0] getNet]
    set delay [odb::dbInst_create $block $delay_cell ${domain}_reset_delay_$stage]
    $delay setLocation {*}$location
    $delay setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${domain}_reset_delayed_$stage]
    foreach pin $reset_pins {
      $pin disconnect
      $pin connect $net
    }
    [$delay findITerm A] connect $source
    [$delay findITerm Y] connect $net
  }
}
global_connect

# Input ports
# The scan stage stitched chains 0 and 15 straight from their scan_in port to
# the first flop, so every input port whose net reaches more than buffers and
# delay cells gets an input buffer of its own, like the other ports.
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {core_clk fabric_clk}} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set loads [$net getITerms]
  set logic [lmap iterm $loads {expr {[regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]] ? [continue] : $iterm}}]
  if {![llength $logic]} continue
  set name input_[string map {[ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create $block $port_buffer $name]
  set box [$bterm getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  set buffered [odb::dbNet_create $block ${name}_net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  puts "eco: input buffer $name for [llength $logic] cell inputs"
}
global_connect

# Macro branches
# On routed wires some branches ended far from the window of the plan (FF offset
# 35 to 55 ps, DR12): in run 024 read_buffer0 88 ps ahead and bank 2 21 ps.
# An offset grows 2.2 to 2.6 times from FF to SS, and every ps of it at SS is
# taken from the paths into the macro: read_buffer0 at 47 ps (123 ps at SS)
# carried 170 of run 030's 208 setup misses, all into its write data. The ECO
# therefore holds a branch between 36 and 43 ps ahead at FF. A branch further
# ahead gets a BUFx2 in front of its launch buffer, one at a time (about 9 ps
# at FF). Where the added cell overshoots, it goes to SLVT first (a few ps) and
# is taken out again if that is not enough. A branch less than 36 ps ahead,
# without a cell added here, loses a delay cell if it has one, and otherwise
# moves to an earlier tap net of the register tree, with its repeaters laid
# again. The nets that change are estimated from their placement, since the SPEF of the
# routed database has none of them. The tap nets keep their extracted
# parasitics, since a new load sits beside the tap's driver. In run 028,
# where the tap nets were estimated again as well, the edited branches came
# out up to 21 ps from their estimates after the reroute, and the branches
# left alone within 4.5 ps of their earlier figures.
set branch_earliest 36.0
set branch_latest 43.0
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set moved_cells {}

proc estimate_nets {nets} {
  foreach net [lsort -unique $nets] {
    set timing_net [sta::find_net [$net getName]]
    if {$timing_net eq "NULL" || $timing_net eq ""} {
      error "eco: no timing net for [$net getName]"
    }
    est::estimate_parasitic_net $timing_net
  }
}

# the first cell of a branch, behind any delay cells
proc branch_head {index} {
  lindex [branch_cells $index] end
}

# the launch buffer and the delay cells in front of it, from the launch up
proc branch_cells {index} {
  set block [ord::get_db_block]
  set head [$block findInst core_clk_macro_launch_$index]
  set cells [list $head]
  while 1 {
    set driver [[[$head findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![string match core_clk_macro_delay_* [$inst getName]]} break
    set head $inst
    lappend cells $head
  }
  return $cells
}

proc add_branch_delay {index} {
  set block [ord::get_db_block]
  set head [branch_head $index]
  set count 0
  while {[$block findInst core_clk_macro_delay_${index}_eco$count] ne "NULL"} {
    incr count
  }
  set name core_clk_macro_delay_${index}_eco$count
  set tap_net [[$head findITerm A] getNet]
  set delay [odb::dbInst_create $block $::delay_master $name]
  $delay setLocation {*}[$head getLocation]
  $delay setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$head findITerm A] disconnect
  [$head findITerm A] connect $net
  [$delay findITerm Y] connect $net
  [$delay findITerm A] connect $tap_net
  estimate_nets [list $net]
  lappend ::moved_cells $name
  return $name
}

# The newest delay cell of a branch goes from LVT to SLVT, which keeps its
# footprint and wires.
proc speed_branch_delay {index} {
  set head [branch_head $index]
  set master [[$head getMaster] getName]
  if {![string match core_clk_macro_delay_* [$head getName]] || ![regsub {_ASAP7_75t_L$} $master _ASAP7_75t_SL faster]} {
    return ""
  }
  $head swapMaster [[ord::get_db] findMaster $faster]
  return [$head getName]
}

# The delay cell is taken out through the database, since remove_buffers
# stopped with EST-0104 (inconsistent parasitics state) after the other
# branch edits in the second round of run 029.
proc remove_branch_delay {index} {
  set head [branch_head $index]
  if {![string match core_clk_macro_delay_* [$head getName]]} {
    return ""
  }
  set name [$head getName]
  set source [[$head findITerm A] getNet]
  set output [[$head findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $source
    }
  }
  odb::dbInst_destroy $head
  odb::dbNet_destroy $output
  set driver [$source getFirstOutput]
  if {$driver ne "NULL" && [string match core_clk_macro_delay_* [[$driver getInst] getName]]} {
    estimate_nets [list $source]
  }
  return $name
}

# Moves a branch to the nearest tap net whose FF arrival is up to 20 ps before
# the head's input arrival less the deficit, and returns the net's name, or ""
# where none is found.
proc move_branch_tap {index deficit} {
  set block [ord::get_db_block]
  set cells [branch_cells $index]
  set head [lindex $cells end]
  set head_input [$head findITerm A]
  set old_net [$head_input getNet]
  set goal [expr {[rise_arrival [get_pins [$head getName]/A] fast min] - $deficit}]
  lassign [$head getLocation] head_x head_y
  set best ""
  foreach tap [tree_taps] {
    lassign $tap net time x y
    if {$net eq $old_net || $time > $goal || $time < $goal - 20.0} continue
    set distance [expr {abs($x - $head_x) + abs($y - $head_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net $x $y]
    }
  }
  if {$best eq ""} {
    return ""
  }
  lassign $best distance net x y
  foreach cell $cells {
    $cell setLocation $x $y
    lappend ::moved_cells [$cell getName]
  }
  $head_input disconnect
  $head_input connect $net
  lay_repeaters $index
  set changed {}
  foreach cell [concat $cells [branch_repeaters $index]] {
    lappend changed [[$cell findITerm Y] getNet]
  }
  estimate_nets $changed
  return [$net getName]
}

set branch_log [open $reports/macro_branches.txt w]
dict for {index members} [branch_macros] {
  set offset [branch_offset $members]
  puts $branch_log [format "branch %d: %s at %.1f ps" $index \
    [join [lmap member $members {get_full_name [lindex $member 0]}] " "] $offset]
  # A delay cell removed after one was added ends the branch's edits, since
  # the two would alternate.
  set added 0
  for {set step 0} {$step < 10} {incr step} {
    if {$offset > $branch_latest} {
      set name [add_branch_delay $index]
      set action added
      set added 1
    } elseif {$offset < $branch_earliest && $added && [set name [speed_branch_delay $index]] ne ""} {
      set action "made faster"
    } elseif {$offset < $branch_earliest && [set name [remove_branch_delay $index]] ne ""} {
      set action removed
    } elseif {$offset < $branch_earliest} {
      set name [move_branch_tap $index [expr {($branch_earliest + $branch_latest) / 2.0 - $offset}]]
      if {$name eq ""} {
        puts $branch_log "  no earlier tap"
        break
      }
      set action moved
    } else {
      break
    }
    set offset [branch_offset $members]
    if {$action eq "moved"} {
      puts $branch_log [format "  moved to %s with %d repeaters: %.1f ps" $name [llength [branch_repeaters $index]] $offset]
    } else {
      puts $branch_log [format "  %s %s: %.1f ps" $action $name $offset]
    }
    if {$action eq "removed" && $added} break
  }
}
close $branch_log

# Slew and capacitance
# Run 019 had 429 pins over 320 ps at SS after routing, on long signal nets.
# The repairs estimate the nets they change from their placement, while the
# SPEF stands for the others. repair_design leaves nets alone that case
# analysis holds constant, while sign-off checks their slew in both modes:
# test_mode's NAND2x1 kept 594 ps at SS on its nine loads in run 030. The
# scan ports' case analysis is lifted for the repair, and read again with
# the SDC. With margins of 10%, two pins still ended 0.6 ps over the limit
# after run 032's second round, so the margins are those of the global route
# stage.
proc repair_slew {} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design -slew_margin 20 -cap_margin 20
  read_sdc $::env(FLOW_SDC)
}

estimate_parasitics -placement
read_corners $route_spef
repair_slew

# Surplus hold cells
# The tree and global route stages gave member response inputs three HB4
# cells, about 90 ps each at SS, and after routing such a path failed setup
# by 70 ps at SS while it kept 71.3 ps of hold slack at FF (runs 024 and 026).
# Hold cells at a flop's output also delay its functional loads along with
# the next flop's scan input (two HB4 cells, 181 ps at SS, ahead of
# write_buffer0's chip enable in run 029's tree database). On each endpoint
# failing setup at SS, the load that follows a delay cell on its worst path
# moves to that cell's input, while the worst FF hold slack through the load
# less the cell's delay stays at 15 ps or more. Loads that reach a scan input
# or scan enable stay, because their shift paths are not timed here. A delay
# cell left without loads goes.
proc fast_delay {inst} {
  set input [rise_arrival [get_pins [$inst getName]/A] fast min]
  set output [rise_arrival [get_pins [$inst getName]/Y] fast min]
  if {$input eq "" || $output eq ""} {
    return ""
  }
  return [expr {$output - $input}]
}

proc reaches_scan {pin} {
  foreach endpoint [get_fanout -from $pin -endpoints_only -flat] {
    if {[regexp {/(SI|SE)$} [get_full_name $endpoint]]} {
      return 1
    }
  }
  return 0
}

proc input_loads {net} {
  lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}
}

# Removes delay cells without loads, walking back from net.
proc remove_unloaded_delays {net} {
  while {![llength [input_loads $net]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![regexp {^HB} [[$inst getMaster] getName]]} break
    set source [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    estimate_nets [list $source]
    set net $source
  }
}

set bypassed 0
set surplus_log [open $reports/surplus_hold_cells.txt w]
# The endpoints are named first, since an edit leaves the found paths stale.
set setup_endpoints {}
foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 2000 -endpoint_path_count 1] {
  lappend setup_endpoints [get_full_name [get_property $path endpoint]]
}
foreach endpoint [lsort -unique $setup_endpoints] {
  for {set step 0} {$step < 4} {incr step} {
    set setup_slack [get_property [get_pins $endpoint] slack_max]
    if {$setup_slack >= 0} break
    set worst [lindex [find_timing_paths -path_delay max -to [get_pins $endpoint] -endpoint_path_count 1] 0]
    set pins [lmap point [get_property $worst points] {get_property $point pin}]
    set choice ""
    for {set index 0} {$index < [llength $pins] - 1} {incr index} {
      set output [lindex $pins $index]
      if {[$output is_top_level_port]} continue
      set cell [sta::sta_to_db_inst [$output instance]]
      if {![regexp {^HB} [[$cell getMaster] getName]] || ![[sta::sta_to_db_pin $output] isOutputSignal]} continue
      set load [lindex $pins [expr {$index + 1}]]
      set delay [fast_delay $cell]
      set hold_slack [get_property $load slack_min]
      if {$delay eq "" || $hold_slack - $delay < 15.0 || [reaches_scan $load]} continue
      if {$choice eq "" || $delay > [lindex $choice 2]} {
        set choice [list $cell $load $delay $hold_slack]
      }
    }
    if {$choice eq ""} break
    lassign $choice cell load delay hold_slack
    set load_name [get_full_name $load]
    set cell_name [$cell getName]
    set iterm [sta::sta_to_db_pin $load]
    set old_net [$iterm getNet]
    set new_net [[$cell findITerm A] getNet]
    $iterm disconnect
    $iterm connect $new_net
    estimate_nets [list $old_net $new_net]
    remove_unloaded_delays $old_net
    sta::worst_slack_cmd max
    puts $surplus_log [format "%s: %s moved ahead of %s (%.1f ps at FF), setup %.1f ps and hold through it %.1f ps before" \
      $endpoint $load_name $cell_name $delay $setup_slack $hold_slack]
    incr bypassed
  }
}
close $surplus_log
puts "eco: $bypassed loads moved ahead of surplus hold cells"
report_slack $reports/slack_surplus.txt

# Setup first, then hold with the hold buffers freed. The hold margin covers
# the route, which lays every clock net again: with 2 ps, four endpoints ended
# 0.2 to 2.8 ps short at FF after run 032's second round, and with 5 ps, ten
# scan paths between the clock gates of member queue 0 went from 6.3 to 8.1 ps
# at the start of run 035's second round to -3.4 to -0.2 ps after its route,
# which moved their capture clocks 7.5 ps later (a leaf net of the macro tree
# ahead of one gate read 47.5 ps where it had read 41.4 ps).
set hold_margin 10.0
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_passes 6 -skip_buffer_removal
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 2
set_dont_use [get_lib_cells */HB*]

# Hold endpoints left by the repair
# repair_timing -hold stopped with RSZ-0064 on the member response inputs, up
# to 15 ps short at FF with about 150 ps of setup to spare (run 019). Each
# endpoint still short gets HB1 delay cells ahead of its data pin, beside its
# flop, about 10 ps each at FF and 25 ps at SS. The count comes from the slack
# before any edit, because the SPEF of a cut net no longer reaches its new
# pin, and a re-read slack then loses the wire delay of that net.
set hold_master [[ord::get_db] findMaster HB1xp67_ASAP7_75t_L]
set hold_endpoints {}
foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 2000 -endpoint_path_count 1] {
  lappend hold_endpoints [get_full_name [get_property $path endpoint]]
}
set hold_plan {}
foreach name [lsort -unique $hold_endpoints] {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} continue
  set hold_slack [get_property $pin slack_min]
  set setup_slack [get_property $pin slack_max]
  set count [expr {min(3, int(ceil(($hold_margin + 2.0 - $hold_slack) / 10.0)))}]
  while {$count > 0 && $setup_slack - 25.0 * $count < 40.0} {
    incr count -1
  }
  if {$count > 0} {
    lappend hold_plan [list $pin $count]
  }
}
set hold_cells 0
set hold_index 0
foreach entry $hold_plan {
  lassign $entry pin count
  set iterm [sta::sta_to_db_pin $pin]
  for {set step 0} {$step < $count} {incr step} {
    set flop [$iterm getInst]
    while {[$block findInst hold_delay_$hold_index] ne "NULL"} {
      incr hold_index
    }
    set cell_name hold_delay_$hold_index
    set delay [odb::dbInst_create $block $hold_master $cell_name]
    $delay setLocation {*}[$flop getLocation]
    $delay setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${cell_name}_net]
    set source [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    [$delay findITerm A] connect $source
    [$delay findITerm Y] connect $net
    incr hold_cells
  }
}
global_connect
puts "eco: [llength [lsort -unique $hold_endpoints]] hold endpoints left by the repair, $hold_cells delay cells added at [llength $hold_plan]"

# Slew and capacitance after the timing repairs. The hold cells are not held
# with set_dont_touch here: repair_design then stopped with RSZ-3006 on a net
# whose loads included one (trial on run 034's routed database).
repair_slew
report_slack $reports/slack_repaired.txt

# Cells that kept their master and place are held while the new, moved and
# resized ones are legalized, so that the others keep their places and their
# global routes. A cell is new if its name is, and also if it was made again
# under an earlier name: in run 031 a branch delay cell removed and added again
# kept its name, was held at the place of the delay cell ahead of it and
# overlapped that cell.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $placements_before $name] && $name ni $moved_cells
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

puts "eco: [llength $held] cells held"

# Every net is routed again in detail in the next stage, from global routes
# that keep every net's global route where the ECO left it (later rounds), or
# from a full global route (first round). Routing only the changed nets was
# tried twice: with the other nets' guides kept, track assignment laid new
# wires over the old ones (three million markers), and without them the
# detailed router stopped with DRT-1231 on a pin of an unchanged flop. In
# run 031, a third round on run 030's database that kept the guides lost
# 0.93 ns of TNS in the route where the full global route of the second round
# lost 2.70 ns. The full global route must end without overflow.
if {$keep_guides} {
  global_route -end_incremental -congestion_report_file $reports/congestion.rpt -verbose
}
set destroyed 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  odb::dbWire_destroy $wire
  incr destroyed
}
puts "eco: wires of $destroyed nets removed"
if {!$keep_guides} {
  global_route -congestion_iterations 50 -congestion_report_file $reports/congestion.rpt -verbose
}
write_stage eco_placed
