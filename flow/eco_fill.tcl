# Macro branch buffers and fill on the ECO's routed database
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/common.tcl
read_stage $::env(STAGE_DIR)/eco_routed.odb
source $::env(FLOW_SCRIPTS)/clock_arrival.tcl
set_propagated_clock [all_clocks]
set reports $::env(STAGE_DIR)/eco
set block [ord::get_db_block]

foreach corner {slow fast} {
  read_spef -corner $corner $reports/eco.spef
}
read_sdc $::env(FLOW_SDC)

# Macro branches under 35.5 ps at FF after the route (DR12 asks for 35) get
# SLVT branch buffers. The flavours share a footprint, so the branch keeps its
# wires.
set branch_log [open $reports/macro_branches_routed.txt w]
dict for {index members} [branch_macros] {
  set offset [branch_offset $members]
  puts $branch_log [format "branch %d: %.1f ps" $index $offset]
  if {$offset >= 35.5} continue
  foreach inst [$block getInsts] {
    if {![regexp "^core_clk_macro_(launch|buffer|delay)_${index}(_\\w+)?$" [$inst getName]]} continue
    set name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_L$} $name _ASAP7_75t_SL faster]} continue
    $inst swapMaster [[ord::get_db] findMaster $faster]
    puts $branch_log "  [$inst getName] $name -> $faster"
  }
  puts $branch_log [format "  now %.1f ps" [branch_offset $members]]
}
close $branch_log

# Fill comes after the swap, since the filler flavour follows the neighbours.
# Removing fill after a detailed route in the same session took over half an
# hour, one filler at a time through the router's region query.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

report_worst_slack -max -digits 1 > $reports/slack_after.txt
report_worst_slack -min -digits 1 >> $reports/slack_after.txt
report_tns -digits 1 >> $reports/slack_after.txt
report_checks -path_delay max -scenes slow -group_path_count 5 -format end -digits 1 > $reports/setup_after.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -format end -digits 1 > $reports/hold_after.txt
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {fanout cap slew} -digits 1 > $reports/setup_paths.txt

write_stage eco
