# Hand-off views from the routed database
source $::env(FLOW_SCRIPTS)/common.tcl
set ::clock_tree_built 1
set view $::env(FINISH_VIEW)
set out $::env(STAGE_DIR)

# Parasitics and the Liberty timing model are made in a session per corner,
# because a session with both corners loaded gives the fast view the slow
# delays. The model is written from the SDC without its set_driving_cell line,
# since write_timing_model would count the input driver into every arc, the
# clock port's too; the driver is applied again for the session's reports.
if {$view in {slow fast}} {
  read_db $::env(FINISH_DB)
  set sdc_in [open $::env(FLOW_SDC)]
  set model_sdc $out/model_$view.sdc
  set sdc_out [open $model_sdc w]
  set drivers {}
  foreach line [split [read $sdc_in] \n] {
    if {[string match {set_driving_cell *} [string trim $line]]} {
      lappend drivers $line
    } else {
      puts $sdc_out $line
    }
  }
  close $sdc_in
  close $sdc_out
  set ::env(FLOW_SDC) $model_sdc
  constrain_design
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit/rcx_patterns.rules
  write_spef $out/final_$view.spef
  read_spef -corner $view $out/final_$view.spef
  read_sdc $model_sdc
  set_propagated_clock [all_clocks]
  write_timing_model -scene $view -library_name foggia_brg_$view -cell_name foggia_brg $out/foggia_brg_$view.lib
  foreach line $drivers { eval $line }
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
