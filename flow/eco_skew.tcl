# Launch clock swaps on the last ECO round's swapped database
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/common.tcl
read_stage $::env(STAGE_DIR)/eco_swap.odb
source $::env(FLOW_SCRIPTS)/clock_arrival.tcl
set_propagated_clock [all_clocks]
set reports $::env(STAGE_DIR)/skew
file mkdir $reports

# LVT and SLVT cells share a footprint, so the round's extraction stays valid.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(STAGE_DIR)/eco/eco.spef
}
read_sdc $::env(FLOW_SDC)

proc report_slack {file} {
  report_worst_slack -max -digits 1 > $file
  report_worst_slack -min -digits 1 >> $file
  report_tns -digits 1 >> $file
}
report_slack $reports/slack_before.txt

# Where a setup miss at SS is left after the data swaps, every cell on its
# data path is SLVT already. On run 039's layout the one miss left (-8.2 ps
# into read_buffer0's write data) came to +6.5 ps when the leaf buffer of the
# launching register and the buffer above it went to SLVT, which brings the
# register's clock about 6.7 ps earlier at SS. Each such buffer goes to SLVT
# from the leaf up, at most three levels, and a swap stays only if the setup
# TNS improves, the hold WNS over all corners falls by no more than 0.05 ps,
# and every macro branch stays at least 36 ps ahead of its registers at FF
# (the ECO rounds' window), or no less ahead than it was.
set levels 3
set branches [branch_macros]

proc branch_offsets {} {
  set offsets [dict create]
  dict for {index members} $::branches {
    dict set offsets $index [branch_offset $members]
  }
  return $offsets
}

proc offsets_kept {before after} {
  dict for {index offset} $after {
    set earlier [dict get $before $index]
    if {$offset < 36.0 && $offset < $earlier - 0.05} {
      return 0
    }
  }
  return 1
}

proc setup_tns {} {
  sta::total_negative_slack_cmd max
}

proc hold_wns {} {
  sta::worst_slack_cmd min
}

# the cell driving a clock pin, or "" at a port
proc clock_driver {pin} {
  set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  return [$driver getInst]
}

# the input of a clock tree cell on a clock net
proc clock_input {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  error "eco_skew: no clock input on [$inst getName]"
}

# the SLVT twin of an LVT buffer or inverter, or ""
proc faster {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(BUF|INV)} $master] || ![regsub {_ASAP7_75t_L$} $master _ASAP7_75t_SL other]} {
    return ""
  }
  return [[ord::get_db] findMaster $other]
}

set log [open $reports/skew.txt w]
puts $log [format "setup TNS %.1f ps, hold WNS %.2f ps" [expr {[setup_tns] * 1e12}] [expr {[hold_wns] * 1e12}]]
set swapped 0
set endpoints {}
foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
  lappend endpoints [get_full_name [get_property $path endpoint]]
}
foreach endpoint $endpoints {
  set slack [get_property [get_pins $endpoint] slack_max]
  if {$slack >= 0} continue
  set path [lindex [find_timing_paths -path_delay max -to [get_pins $endpoint] -endpoint_path_count 1] 0]
  set start [get_property $path startpoint]
  if {[$start is_top_level_port]} {
    puts $log [format "%s: %.1f ps, launched from a port" $endpoint $slack]
    continue
  }
  set clock_pin [clock_input [sta::sta_to_db_inst [$start instance]]]
  puts $log [format "%s: %.1f ps, launched at %s" $endpoint $slack [get_full_name $clock_pin]]
  for {set level 0} {$level < $levels && $slack < 0} {incr level} {
    set inst [clock_driver $clock_pin]
    if {$inst eq "" || [[$inst getMaster] isBlock]} break
    set clock_pin [clock_input $inst]
    set master [faster $inst]
    if {$master eq ""} continue
    set old [$inst getMaster]
    set tns [setup_tns]
    set hold [hold_wns]
    set offsets [branch_offsets]
    $inst swapMaster $master
    set new_offsets [branch_offsets]
    set new_slack [get_property [get_pins $endpoint] slack_max]
    if {[setup_tns] <= $tns || [hold_wns] < $hold - 0.05e-12 || ![offsets_kept $offsets $new_offsets]} {
      $inst swapMaster $old
      puts $log [format "  %s kept at LVT (endpoint %.1f ps, hold WNS %.2f ps)" [$inst getName] $new_slack [expr {[hold_wns] * 1e12}]]
      continue
    }
    set slack $new_slack
    incr swapped
    puts $log [format "  %s to SLVT: %.1f ps" [$inst getName] $slack]
  }
}
close $log
puts "eco_skew: $swapped clock buffers to SLVT on [llength $endpoints] setup endpoints"
puts [exec cat $reports/skew.txt]

report_slack $reports/slack_after.txt
report_checks -path_delay max -scenes slow -group_path_count 5 -format end -digits 1 > $reports/setup_after.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -format end -digits 1 > $reports/hold_after.txt
write_stage eco_skew
