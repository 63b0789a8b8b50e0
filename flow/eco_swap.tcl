# Threshold swaps on the last ECO round's routed and filled database
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/common.tcl

# ECO rounds, in order. A round whose routed setup WNS at SS is worse than the
# round before it is not kept, and the swaps start from the earlier round.
set kept ""
foreach round $::env(ECO_ROUNDS) {
  set report $round/eco/slack_after.txt
  if {![regexp {worst slack max (\S+)} [exec cat $report] -> wns]} {
    error "eco_swap: no setup WNS in $report"
  }
  if {$kept ne "" && $wns < $kept_wns} {
    puts "eco_swap: $round not kept, setup WNS $wns ps against $kept_wns ps"
    continue
  }
  set kept $round
  set kept_wns $wns
}
puts "eco_swap: swaps on $kept (setup WNS $kept_wns ps on the round's extraction)"

read_stage $kept/eco.odb
set_propagated_clock [all_clocks]
set reports $::env(STAGE_DIR)/swap
file mkdir $reports
set block [ord::get_db_block]

# LVT and SLVT cells share a footprint, so a swap keeps every wire and the
# round's extraction stays valid. Swaps go one cell at a time through the
# database, since repair_timing estimates again the nets of every cell it
# changes, which would stand in for their extracted parasitics.
foreach corner {slow fast} {
  read_spef -corner $corner $kept/eco/eco.spef
}
read_sdc $::env(FLOW_SDC)

proc report_slack {file} {
  report_worst_slack -max -digits 1 > $file
  report_worst_slack -min -digits 1 >> $file
  report_tns -digits 1 >> $file
}
report_slack $reports/slack_before.txt

proc flavour {inst name} {
  set master [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_S?L$} $master _ASAP7_75t_$name other] || $other eq $master} {
    return ""
  }
  return [[ord::get_db] findMaster $other]
}

proc swap {inst master} {
  set old [$inst getMaster]
  $inst swapMaster $master
  return $old
}

# the worst hold slack at FF over a cell's pins
proc cell_hold {inst} {
  set worst ""
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    set slack [get_property $pin slack_min]
    if {$slack eq "" || $slack eq "INF"} continue
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc cell_setup {inst} {
  set worst ""
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF"} continue
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc path_cells {path} {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port]} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock] || $inst in $cells} continue
    lappend cells $inst
  }
  return $cells
}

# Clock slew
# Sign-off limits clock slew to 60 ps at TT, which reads about 9% under SS
# here. After run 032's second round, ingress1.buffer_write_data[177]_reg,
# the one register on the net of a level-6 tree buffer, read 66.0 ps at SS
# and 60.5 ps at TT. The driver of each register clock net over 55 ps at SS
# goes to SLVT, ahead of the data swaps, which then see its earlier clock.
set swapped_clock 0
foreach pin [all_registers -clock_pins] {
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
  if {[get_property $pin slew_max] <= 55.0} continue
  set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  set faster [flavour $inst SL]
  if {$faster eq ""} continue
  swap $inst $faster
  incr swapped_clock
}
puts "eco_swap: $swapped_clock clock drivers to SLVT for clock slew"

# Setup
# Cells on each failing path go to SLVT one at a time from the path's start,
# as long as the hold slack through the cell stays at 2 ps or more.
set swapped_setup 0
set endpoints {}
foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
  lappend endpoints [get_full_name [get_property $path endpoint]]
}
foreach endpoint $endpoints {
  set tried {}
  for {set step 0} {$step < 20} {incr step} {
    set pin [get_pins $endpoint]
    if {[get_property $pin slack_max] >= 0} break
    set path [lindex [find_timing_paths -path_delay max -to $pin -endpoint_path_count 1] 0]
    set choice ""
    foreach inst [path_cells $path] {
      if {$inst in $tried || [flavour $inst SL] eq ""} continue
      set choice $inst
      break
    }
    if {$choice eq ""} break
    lappend tried $choice
    set old [swap $choice [flavour $choice SL]]
    if {[cell_hold $choice] < 2.0} {
      $choice swapMaster $old
      continue
    }
    incr swapped_setup
  }
}
puts "eco_swap: $swapped_setup cells to SLVT on [llength $endpoints] setup endpoints"

# Slew
# The driver of each pin over the slew limit goes to SLVT, and where it is
# SLVT already, the drivers of its inputs do, since a sharper input edge
# sharpens its output a little. A swap that leaves the pin's slew no better
# is undone. The pins are read from the report, which lists each pin once at
# its worst corner.
proc pin_slew {pin} {
  get_property $pin slew_max
}

set swapped_slew 0
report_check_types -max_slew -violators -digits 1 > $reports/slew_before.txt
set file [open $reports/slew_before.txt]
set report [read $file]
close $file
foreach line [split $report "\n"] {
  if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> name]} continue
  set pin [get_pins $name]
  set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  set candidates [list $inst]
  if {[flavour $inst SL] eq ""} {
    set candidates {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set source [[$iterm getNet] getFirstOutput]
      if {$source ne "NULL"} {
        lappend candidates [$source getInst]
      }
    }
  }
  foreach candidate $candidates {
    set faster [flavour $candidate SL]
    if {$faster eq ""} continue
    set before [pin_slew $pin]
    set old [swap $candidate $faster]
    if {[pin_slew $pin] >= $before || [cell_hold $candidate] < 2.0} {
      $candidate swapMaster $old
      continue
    }
    incr swapped_slew
  }
}
puts "eco_swap: $swapped_slew cells to SLVT for slew"

# Hold
# SLVT cells on each failing hold path go back to LVT while the setup slack
# through the cell stays at 5 ps or more. Flops are left alone: after a flop
# swap in the same session, the timer reported -1,208 ps of setup that a
# fresh session on the written database did not show.
proc endpoint_hold {endpoint} {
  get_property [get_pins $endpoint] slack_min
}

set swapped_hold 0
set endpoints {}
foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
  lappend endpoints [get_full_name [get_property $path endpoint]]
}
foreach endpoint $endpoints {
  set tried {}
  for {set step 0} {$step < 20} {incr step} {
    if {[endpoint_hold $endpoint] >= 0} break
    set path [lindex [find_timing_paths -path_delay min -to [get_pins $endpoint] -endpoint_path_count 1] 0]
    set choice ""
    foreach inst [path_cells $path] {
      if {$inst in $tried || [flavour $inst L] eq ""} continue
      set choice $inst
      break
    }
    if {$choice eq ""} break
    lappend tried $choice
    set old [swap $choice [flavour $choice L]]
    if {[cell_setup $choice] < 5.0} {
      $choice swapMaster $old
      continue
    }
    incr swapped_hold
  }
}
puts "eco_swap: $swapped_hold cells swapped on [llength $endpoints] hold endpoints"

report_slack $reports/slack_after.txt
report_check_types -max_slew -max_capacitance -violators -digits 1 > $reports/limits_after.txt
report_checks -path_delay max -scenes slow -group_path_count 5 -format end -digits 1 > $reports/setup_after.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -format end -digits 1 > $reports/hold_after.txt
write_stage eco_swap
