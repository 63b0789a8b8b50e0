# Liberty model against the flat block: setup and hold slack at every port
source [file dirname [info script]]/check_views_common.tcl
set ::clock_tree_built 1
set corner $::env(CHECK_CORNER)
set step $::env(CHECK_STEP)
set out $::env(CHECK_OUT)
set table $out/port_slack_$corner.txt
set top $::env(DESIGN_TOP)
set faults {}

# Both sides are timed from the functional constraints as the model was
# written from them, without set_driving_cell. The port budgets normally count
# from the mean clock arrival at the block's registers, which the model does
# not have, so here they count from the clock edge at the port. The derates
# are left out, because write_timing_model drops them from the model.
set source [open $::env(CHECK_SDC)]
set text {}
foreach line [split [read $source] \n] {
  if {![regexp {^\s*(set_driving_cell|set_timing_derate) } $line]} {
    lappend text $line
  }
}
close $source
set text [join $text \n]
regsub -all {\[at_mean_arrival (\w+)\]} $text {[list -clock \1]} text
if {[string match *-reference_pin* $text]} {
  lappend faults "$::env(CHECK_SDC) names a reference pin"
}
file mkdir $out
set port_sdc $out/port_$corner.sdc
set file [open $port_sdc w]
puts $file $text
close $file

# Worst setup and hold slack in ps at each port but the clocks, "-" where no
# path is constrained. The slack is read from the port's own paths, whose tags
# name the scene, so that only this corner counts.
proc port_slacks {ports} {
  global corner
  sta::find_requireds
  set slacks {}
  foreach port $ports {
    set name [get_full_name $port]
    if {[llength [get_clocks -quiet $name]]} {
      continue
    }
    set worst {max - min -}
    if {$name in $::unmodelled} {
      dict set slacks $name [list [get_property $port direction] x x]
      continue
    }
    foreach vertex [[sta::get_port_pin $port] vertices] {
      foreach edge {rise fall} {
        foreach side {min max} {
          set paths [$vertex path_iterator $edge $side]
          while {[$paths has_next]} {
            set path [$paths next]
            if {[lindex [$path tag] 1] ne $corner || [$path slack] > 1e-6} {
              continue
            }
            set slack [expr {[$path slack] * 1e12}]
            if {[dict get $worst $side] eq "-" || $slack < [dict get $worst $side]} {
              dict set worst $side $slack
            }
          }
          $paths finish
        }
      }
    }
    dict set slacks $name [list [get_property $port direction] [dict get $worst max] [dict get $worst min]]
  }
  return $slacks
}

# flat block with its parasitics
if {$step eq "block"} {
  set spef $::env(CHECK_SPEF)
  lappend faults {*}[link_netlist $::env(CHECK_NETLIST)]
  need_file $spef
  lappend faults {*}[messages_of {read_spef -corner $corner $spef}]
  lappend faults {*}[messages_of {read_sdc $port_sdc}]
  set_propagated_clock [all_clocks]

  # Ports the model cannot show: inputs that drive nothing, and ports timed
  # only by a path exception (the resets, under set_max_delay
  # -ignore_clock_latency, which a model of the block cannot hold).
  set ::unmodelled {}
  foreach port [get_ports -filter "direction == input" *] {
    set net [get_nets -quiet [get_full_name $port]]
    if {![llength $net] || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      lappend ::unmodelled [get_full_name $port]
    }
  }
  set report [report_text {check_setup -verbose -no_input_delay -no_output_delay}]
  foreach line [split $report \n] {
    set line [string trim $line]
    if {$line ne "" && [llength [get_ports -quiet $line]]} {
      lappend ::unmodelled $line
    }
  }
  set slacks [port_slacks [get_ports *]]
  set file [open $table w]
  dict for {name values} $slacks {
    puts $file "$name $values"
  }
  close $file
  set timed [llength [lsearch -all -not -regexp -index 1 [dict values $slacks] {^[-x]$}]]
  finish_check check_views_liberty $faults \
    "$timed of [dict size $slacks] ports timed on the flat block at $corner, [llength $::unmodelled] not modelled"
  exit
}

# model in a top level of its own, fed from the same ports
need_file $table
set reference {}
set file [open $table]
while {[gets $file line] >= 0} {
  dict set reference [lindex $line 0] [lrange $line 1 end]
}
close $file
set model $::env(CHECK_LIBERTY)
set hold_model [file rootname $model]_min.lib
need_file $model
need_file $hold_model
lappend faults {*}[messages_of {
  read_liberty -corner $corner -max $model
  read_liberty -corner $corner -min $hold_model
}]

# Every corner of the session needs a view of the cell, so the model stands in
# at the other one too, where nothing is compared.
foreach other [lsearch -all -inline -not -exact {slow fast} $corner] {
  read_liberty -corner $other $model
}
read_kit_lefs
read_lef $::env(CHECK_LEF)

set buses {}
foreach cell_port [get_lib_pins */$top/*] {
  set name [get_full_name $cell_port]
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
    dict lappend buses $base $bit
  } else {
    dict set buses $name {}
  }
  set direction([regsub {\[.*} $name {}]) [get_property $cell_port direction]
}
set wrapper $out/model_top_$corner.v
set file [open $wrapper w]
puts $file "module model_top ([join [dict keys $buses] {, }]);"
dict for {base bits} $buses {
  set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
  puts $file "  $direction($base) $range$base;"
}
set connections [lmap base [dict keys $buses] {format ".%s(%s)" $base $base}]
puts $file "  $top block ([join $connections {, }]);"
puts $file "endmodule"
close $file
lappend faults {*}[messages_of {
  read_verilog $wrapper
  link_design model_top
}]
lappend faults {*}[messages_of {read_sdc $port_sdc}]
set_propagated_clock [all_clocks]
set ::unmodelled {}
set slacks [port_slacks [get_ports *]]

# comparison
set tolerance $::env(CHECK_TOLERANCE)
set worst {max 0.0 min 0.0}
set compared 0
set skipped {}
dict for {name values} $reference {
  if {![dict exists $slacks $name]} {
    lappend faults "port $name is missing from the model"
    continue
  }
  if {[lindex $values 1] eq "x"} {
    lappend skipped $name
    continue
  }
  incr compared
  foreach kind {max min} position {1 2} label {setup hold} {
    set block_slack [lindex $values $position]
    set model_slack [lindex [dict get $slacks $name] $position]
    if {$block_slack eq "-" && $model_slack eq "-"} {
      continue
    }
    if {$block_slack eq "-" || $model_slack eq "-"} {
      set shown [lmap slack [list $block_slack $model_slack] {
        expr {$slack eq "-" ? "unconstrained" : [format "%.1f ps" $slack]}
      }]
      lappend faults "$label at $name: block [lindex $shown 0], model [lindex $shown 1]"
      continue
    }
    set difference [expr {$model_slack - $block_slack}]
    if {abs($difference) > abs([dict get $worst $kind])} {
      dict set worst $kind $difference
    }
    if {abs($difference) > $tolerance} {
      lappend faults [format "%s at %s: block %.1f ps, model %.1f ps" $label $name $block_slack $model_slack]
    }
  }
}
foreach name [dict keys $slacks] {
  if {![dict exists $reference $name]} {
    lappend faults "model port $name is no port of the block"
  }
}
if {[llength $skipped]} {
  puts "check_views_liberty: not compared, as the model cannot show them: [join $skipped {, }]"
}
set summary [format "%d ports at %s, model minus block at most %+.1f ps setup and %+.1f ps hold, tolerance %s ps" \
  $compared $corner [dict get $worst max] [dict get $worst min] $tolerance]
puts "check_views_liberty: $summary"
finish_check check_views_liberty $faults $summary
