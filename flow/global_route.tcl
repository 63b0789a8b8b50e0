# Global route, repair against routed parasitics, congestion and antenna reports
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/common.tcl
read_stage $::env(STAGE_DIR)/cts.odb
source $::env(FLOW_SCRIPTS)/routing_layers.tcl
set_propagated_clock [all_clocks]
set reports $::env(STAGE_DIR)/global_route
file mkdir $reports

# Congestion is let through so that the overflow can be read from the report and
# the map. On the first full netlist nine overflow iterations took seven minutes.
set congestion_iterations [expr {[info exists ::env(ROUTE_CONGESTION_ITERATIONS)] ? $::env(ROUTE_CONGESTION_ITERATIONS) : 50}]
global_route -congestion_iterations $congestion_iterations -congestion_report_file $reports/congestion.rpt \
  -allow_congestion -verbose

# Routed estimates take 1.15 times the platform's layer capacitance. On run
# 030's final layout, extraction gave signal nets of 60 to 200 um a median of
# 1.12 to 1.21 times their estimate from the global route (1,821 nets in a
# sample of 8,116). In that run this stage's repair ended at +0.2 ps on its
# estimates, the stage at -78.4 ps after the incremental global route, and
# the detailed route at -80.2 ps extracted.
set tech [ord::get_db_tech]
foreach name {M2 M3 M4 M5 M6 M7} {
  set layer [$tech findLayer $name]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    est::set_layer_rc_cmd $layer $scene [est::layer_resistance $layer $scene] \
      [expr {[est::layer_capacitance $layer $scene] * 1.15}]
  }
}
estimate_parasitics -global_routing

# The port budgets count from the registers' mean clock arrival, which the SDC
# measures when it is read, so it is read again on the routed estimates as
# sign-off reads it on extracted wires. Read before them, the reference stood
# 16 ps late at SS and setup at the member response inputs read -68.2 ps
# instead of -51.7 ps (run 024).
read_sdc $::env(FLOW_SDC)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# repair with routed wires, then reroute what moved
global_route -start_incremental
# Nets grow from their guides in detailed routing, and 13 pins still ended
# over the 320 ps limit at SS after routing and two ECO rounds (run 023), so
# slew and capacitance are repaired here with a margin of 20%.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 4
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin 2 -allow_setup_violations -max_buffer_percent 5
set_dont_use [get_lib_cells */HB*]
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $reports/congestion_incremental.rpt

estimate_parasitics -global_routing
read_sdc $::env(FLOW_SDC)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -scenes slow -group_path_count 5 -format end -digits 1 > $reports/setup_slow.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -format end -digits 1 > $reports/hold_fast.txt
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {fanout cap slew} -digits 1 > $reports/setup_paths.txt

# ASAP7 has no antenna rules and no diode cell, so the check stands in for repair.
check_antennas -report_file $reports/antenna.rpt

write_stage global_route
