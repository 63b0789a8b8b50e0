# Hand-off views from the routed database
source $::env(FLOW_SCRIPTS)/common.tcl
set ::clock_tree_built 1
set view $::env(FINISH_VIEW)
set out $::env(STAGE_DIR)

# Parasitics and the timing reports, one corner a session, because a session
# with both corners loaded gives the fast corner the slow delays. The Liberty
# models are written by the hand-off views (flow/views.tcl).
if {$view in {slow fast}} {
  read_db $::env(FINISH_DB)
  constrain_design
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit/rcx_patterns.rules
  write_spef $out/final_$view.spef
  read_spef -corner $view $out/final_$view.spef
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
  report_checks -path_delay max -scenes $view -format end -group_path_count 5 -digits 1 > $out/final_setup_$view.txt
  report_checks -path_delay min -scenes $view -format end -group_path_count 5 -digits 1 > $out/final_hold_$view.txt
  exit
}

read_stage $::env(FINISH_DB)

# database, layout, netlist, abstract and the functional constraints
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
write_abstract_lef -bloat_occupied_layers $out/final.lef
write_sdc -no_timestamp $out/final.sdc
