# Hand-off constraints: read with the netlist and parasitics views without a warning
source [file dirname [info script]]/check_views_common.tcl
set sdc $::env(CHECK_SDC)
set faults [link_netlist $::env(CHECK_NETLIST)]
foreach corner {slow fast} {
  set spef $::env(CHECK_SPEF_[string toupper $corner])
  need_file $spef
  lappend faults {*}[messages_of {read_spef -corner $corner $spef}]
}
need_file $sdc
lappend faults {*}[messages_of {read_sdc $sdc}]

# clocks on their ports
foreach clock $::env(CHECK_CLOCKS) {
  set found [get_clocks -quiet $clock]
  if {![llength $found]} {
    lappend faults "no clock $clock"
  } elseif {[get_full_name [get_property $found sources]] ne $clock} {
    lappend faults "clock $clock is not defined on port $clock"
  }
}

# An external delay on every port but the clocks. A port without one passes
# only if a path exception constrains it (the resets in functional mode).
set text [report_text {check_setup -verbose -no_input_delay -no_output_delay}]
set side ""
set excepted {}
foreach line [split [string trim $text] \n] {
  set line [string trim $line]
  if {$line eq ""} {
    continue
  } elseif {[regexp {(input|output) ports? missing} $line -> direction]} {
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
  } elseif {$side ne "" && [llength [get_ports -quiet $line]]} {
    set constrained 0
    foreach end [find_timing_paths $side [get_ports $line] -path_delay max] {
      if {[$end slack] < 1e-6} {
        set constrained 1
      }
    }
    if {$constrained} {
      lappend excepted $line
    } else {
      lappend faults "port $line has no external delay and no path constraint"
    }
  } else {
    lappend faults "check_setup: $line"
  }
}
set delays 0
foreach port [get_ports *] {
  if {[get_full_name $port] ni [concat $::env(CHECK_CLOCKS) $excepted]} {
    incr delays
  }
}
set summary "[llength [all_clocks]] clocks, $delays ports with external delays"
if {[llength $excepted]} {
  append summary ", [join $excepted {, }] under a path exception only"
}
finish_check check_views_sdc $faults "$summary, no warning on reading"
