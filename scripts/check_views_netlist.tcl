# Netlist view: links with the kit's Liberty and macro views, holds no fill or tap cell
source [file dirname [info script]]/check_views_common.tcl
set netlist $::env(CHECK_NETLIST)
set faults [link_netlist $netlist]

set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
  lappend faults "$netlist did not link"
  finish_check check_views_netlist $faults ""
}
set counts {}
foreach instance [$block getInsts] {
  dict incr counts [[$instance getMaster] getName]
}
foreach master [lsort [dict keys $counts]] {
  set count [dict get $counts $master]
  set type [[[ord::get_db] findMaster $master] getType]
  if {$type in {CORE_SPACER CORE_WELLTAP}} {
    lappend faults "$count instances of $master, a fill or tap cell"
  } elseif {![llength [get_lib_cells -quiet */$master]]} {
    lappend faults "$count instances of $master, which has no Liberty view"
  }
}
set total [tcl::mathop::+ 0 {*}[dict values $counts]]
finish_check check_views_netlist $faults \
  "$total instances of [dict size $counts] cells linked, each with a Liberty view, no fill or tap cell"
