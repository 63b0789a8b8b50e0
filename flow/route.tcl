# Detailed route on M1 to M7 from the global route's guides, then fill
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/common.tcl
read_stage $::env(STAGE_DIR)/global_route.odb
source $::env(FLOW_SCRIPTS)/routing_layers.tcl
set reports $::env(STAGE_DIR)/route
file mkdir $reports

# The layer range comes from the platform's routing layers (signals M2 to M7,
# clocks M4 to M7), and M1 serves pin access.
set end_iteration [expr {[info exists ::env(ROUTE_END_ITERATION)] ? $::env(ROUTE_END_ITERATION) : 64}]
detailed_route -output_drc $reports/drc.rpt -droute_end_iter $end_iteration -verbose 1
write_db $::env(STAGE_DIR)/route_unfilled.odb
check_antennas -report_file $reports/antenna.rpt

# Fill needs both threshold flavours, since an SLVT cell's implant ends at its
# neighbour.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

report_wire_length -summary -detailed_route
write_stage route
