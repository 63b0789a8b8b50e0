# Kit views and message capture for the hand-off view checks
source $::env(FLOW_SCRIPTS)/common.tcl

proc read_kit_lefs {} {
  global platform kit macros
  read_lef $platform/asap7_tech_7m.lef
  foreach flavour {L SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef $kit/lef/$macro.lef
  }
}

proc need_file {path} {
  if {![file exists $path]} {
    error "$path does not exist"
  }
}

# Runs script in the caller's frame and returns its warnings and errors, the
# error it raised included. The messages still reach the log.
proc messages_of {script} {
  utl::teeStringBegin
  set failed [catch {uplevel 1 $script} result]
  set text [utl::teeStringEnd]
  set found [lsearch -all -inline -regexp [split $text \n] {\[(WARNING|ERROR|CRITICAL) }]
  if {$failed} {
    lappend found "error: $result"
  }
  return $found
}

# Output of a report command as a string
proc report_text {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} result]
  set text [sta::redirect_string_end]
  if {$failed} {
    error $result
  }
  return $text
}

proc link_netlist {netlist} {
  need_file $netlist
  read_kit_lefs
  return [messages_of {
    read_verilog $netlist
    link_design $::env(DESIGN_TOP)
  }]
}

proc finish_check {name faults summary} {
  foreach fault [lrange $faults 0 39] {
    puts "$name: $fault"
  }
  if {[llength $faults] > 40} {
    puts "$name: [expr {[llength $faults] - 40}] more faults"
  }
  if {[llength $faults]} {
    puts "$name: FAIL, [llength $faults] faults"
    exit 1
  }
  puts "$name: PASS, $summary"
}
