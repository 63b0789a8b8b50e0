# Clock tree check: early macro clocks at the fast corner, clock slew, skew and insertion
source $::env(FLOW_SCRIPTS)/common.tcl
set faults {}
set least_offset 35.0

# database, or a DEF with the kit's views
set design $::env(CHECK_DB)
if {![file exists $design]} {
  error "check_clock_tree: $design does not exist"
}
if {[file extension $design] eq ".def"} {
  read_lef $platform/asap7_tech_7m.lef
  foreach flavour {L SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef $kit/lef/$macro.lef
  }
  read_def $design
} else {
  read_db $design
}
set ::clock_tree_built 1
constrain_design
set_propagated_clock [all_clocks]
if {"typical" ni $corners} {
  error "check_clock_tree: the typical corner is not loaded (FLOW_CORNERS is $corners)"
}
# ASAP7 has one set of extraction rules, so TT reads the slow corner's SPEF.
if {[info exists ::env(CHECK_SPEF_SLOW)]} {
  foreach {corner view} {slow SLOW typical SLOW fast FAST} {
    set spef $::env(CHECK_SPEF_$view)
    if {![file exists $spef]} {
      error "check_clock_tree: $spef does not exist"
    }
    read_spef -corner $corner $spef
  }
} else {
  estimate_parasitics -placement
}
sta::worst_slack_cmd max
sta::worst_slack_cmd min

source $::env(FLOW_SCRIPTS)/clock_arrival.tcl

# Macro offsets. In each corner the macro's latest clock pin is compared with the
# earliest register that feeds any of its inputs, both on early arrivals at FF
# and on late arrivals at SS.
set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend masters [[$inst getMaster] getName]
  }
}
if {![llength $masters]} {
  lappend faults "no macros in $design"
}
set table {}
foreach master [lsort -unique $masters] {
  foreach macro [get_cells -filter "ref_name == $master"] {
    set name [get_full_name $macro]
    lassign [macro_clock_pins $macro] clock_pins register_pins
    if {![llength $clock_pins] || ![llength $register_pins]} {
      lappend faults "$name: no clock pin or no register feeding it"
      continue
    }
    set row [list $name]
    foreach {corner side} {fast min slow max} {
      set times [macro_offset $clock_pins $register_pins $corner $side]
      if {![llength $times]} {
        lappend faults "$name: arrivals missing at $corner"
        lappend row - - -
        continue
      }
      lassign $times macro_time register_time offset
      lappend row [format %.1f $macro_time] [format %.1f $register_time] [format %.1f $offset]
      if {$corner eq "fast" && $offset < $least_offset} {
        lappend faults [format "%s: clock %.1f ps ahead of its registers at FF, under %.0f ps" $name $offset $least_offset]
      }
    }
    lappend table $row
  }
}
puts [format "%-48s %9s %9s %8s %9s %9s %8s" macro ff_macro ff_regs ff_ahead ss_macro ss_regs ss_ahead]
foreach row [lsort -index 3 -real $table] {
  if {[llength $row] == 7} {
    puts [format "%-48s %9s %9s %8s %9s %9s %8s" {*}$row]
  }
}

# Clock slew. The SDC's clock-path transition limit, if it sets one, binds every
# pin on a clock net.
set limit ""
set sdc [open $::env(FLOW_SDC)]
foreach line [split [read $sdc] \n] {
  if {[regexp {^\s*set_max_transition\s+(.*-clock_path.*)$} $line -> arguments]} {
    foreach word $arguments {
      if {[string is double -strict $word]} {
        set limit $word
      }
    }
  }
}
close $sdc
if {$limit ne ""} {
  set worst 0
  set over 0
  foreach net [sta::find_all_clk_nets] {
    foreach pin [get_pins -of_objects [sta::find_net [$net getName]]] {
      set slew [get_property $pin slew_max]
      set worst [expr {max($worst, $slew)}]
      if {$slew > $limit} {
        incr over
      }
    }
  }
  puts [format "clock slew: worst %.1f ps against a limit of %s ps" $worst $limit]
  if {$over} {
    lappend faults "$over clock pins over the $limit ps slew limit"
  }
} else {
  puts "clock slew: the SDC sets no clock-path limit"
}

# Worst clock slew at each corner, at register and at macro clock pins. The
# 200 pins with the highest slew over all corners are read corner by corner.
set ranked {}
foreach pin [all_registers -clock_pins] {
  set kind [expr {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock] ? "macro" : "register"}]
  lappend ranked [list [get_full_name $pin] [get_property $pin slew_max] $kind]
}
if {![llength $ranked]} {
  lappend faults "no register clock pins"
}
foreach corner $corners {
  foreach kind {register macro} {
    dict set worst_slew $corner $kind [list 0 ""]
  }
}
foreach entry [lrange [lsort -real -decreasing -index 1 $ranked] 0 199] {
  lassign $entry name overall kind
  foreach corner $corners {
    set line [sta::redirect_string_begin; report_slews -scenes $corner [get_pins $name]; sta::redirect_string_end]
    set values [regexp -all -inline {[0-9.]+:([0-9.]+)} $line]
    if {[llength $values] != 4} {
      error "check_clock_tree: cannot read the slew of $name at $corner from '$line'"
    }
    set slew [tcl::mathfunc::max [lindex $values 1] [lindex $values 3]]
    if {$slew > [lindex [dict get $worst_slew $corner $kind] 0]} {
      dict set worst_slew $corner $kind [list $slew $name]
    }
  }
}
foreach corner $corners {
  foreach kind {register macro} {
    lassign [dict get $worst_slew $corner $kind] slew name
    puts [format "clock slew at %s pins, %s: worst %.1f ps at %s" $kind $corner $slew $name]
  }
}

# skew and insertion at both corners
foreach corner {slow fast} {
  puts "== $corner"
  report_clock_skew -scenes $corner -digits 1
  report_clock_latency -scenes $corner -digits 1
}

foreach fault $faults {
  puts "check_clock_tree: $fault"
}
if {[llength $faults]} {
  puts "check_clock_tree: FAIL"
  exit 1
}
puts "check_clock_tree: PASS"
