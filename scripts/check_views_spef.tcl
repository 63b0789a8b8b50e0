# Parasitics view: one record for every net of the netlist view
source [file dirname [info script]]/check_views_common.tcl
set spef $::env(CHECK_SPEF)
set corner $::env(CHECK_CORNER)
set faults [link_netlist $::env(CHECK_NETLIST)]
need_file $spef
lappend faults {*}[messages_of {read_spef -name $corner -corner $corner $spef}]

# Every driver with a load must be annotated, in full. A net with one terminal
# has no wire, and the extraction writes no record for it. The report names
# the parasitics, since without a name it covers the first corner only.
set text [report_text {report_parasitic_annotation -name $corner -report_unannotated}]
if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
  lappend faults "no count of unannotated drivers in the annotation report"
}
if {![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  lappend faults "no count of partially unannotated drivers in the annotation report"
} elseif {$partial} {
  lappend faults "$partial partially unannotated drivers"
}
set bare {}
set missing {}
foreach line [lsearch -all -inline -regexp [split $text \n] {^\s+\S}] {
  set name [string trim $line]
  set port [get_ports -quiet $name]
  if {[llength $port]} {
    set net [get_nets -quiet $name]
  } else {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  }
  set terminals 0
  if {[llength $net]} {
    set terminals [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]]}]
  }
  if {$terminals > 1} {
    lappend missing $name
  } else {
    lappend bare $name
  }
}
if {[llength $missing]} {
  lappend faults "[llength $missing] drivers with loads have no parasitics, among them [join [lrange $missing 0 4] {, }]"
}

# Exactly one record a net, and no more records than signal nets
set records {}
set names {}
set file [open $spef]
while {[gets $file line] >= 0} {
  if {[string match {\*D_NET *} $line]} {
    dict incr records [lindex $line 1]
  } elseif {[regexp {^(\*\d+) (\S+)$} $line -> index name]} {
    dict set names $index $name
  }
}
close $file
set twice [dict filter $records script {net count} {expr {$count > 1}}]
if {[dict size $twice]} {
  set shown [lmap net [lrange [dict keys $twice] 0 4] {
    expr {[dict exists $names $net] ? [dict get $names $net] : $net}
  }]
  lappend faults "[dict size $twice] nets have more than one record, among them [join $shown {, }]"
}
set nets 0
set single 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr nets
  } else {
    incr single
  }
}
if {[dict size $records] != $nets} {
  lappend faults "[dict size $records] records for $nets nets with two or more terminals"
}
finish_check check_views_spef $faults "[dict size $records] records for $nets nets with two or more\
  terminals, each once, every loaded driver annotated ($single nets with one terminal and\
  [llength $bare] drivers without a load have none)"
