# Detailed route after the timing ECO, then extraction
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/common.tcl
read_stage $::env(STAGE_DIR)/eco_placed.odb
set reports $::env(STAGE_DIR)/eco
file mkdir $reports
set block [ord::get_db_block]

# The ECO stage removed every wire and left every net a global route, so
# every net is routed again from its guides.
detailed_route -output_drc $reports/drc.rpt -verbose 1
check_antennas -report_file $reports/antenna.rpt

# The database is written before extraction, which rewrites the wires and
# drops the router's patches. Written afterwards (run 019), the layout lost
# 194,705 patches, and the deck found 31,935 V1 enclosure errors on M2.
write_stage eco_routed

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $reports/eco.spef
