# Detailed route after the timing ECO, then extraction
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/common.tcl
read_stage $::env(STAGE_DIR)/eco_placed.odb
set reports $::env(STAGE_DIR)/eco
file mkdir $reports
set block [ord::get_db_block]

# Every net is routed again from its guides. Routing only the changed nets
# was tried twice: with the other nets' guides kept, track assignment laid new
# wires over the old ones (three million markers), and without them the router
# stopped with DRT-1231 on a pin of an unchanged flop. The new and moved cells
# have guides from the incremental global route, the others keep theirs.
set destroyed 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  odb::dbWire_destroy $wire
  incr destroyed
}
puts "eco: $destroyed nets routed again from their guides"

detailed_route -output_drc $reports/drc.rpt -verbose 1
check_antennas -report_file $reports/antenna.rpt

# The database is written before extraction, which rewrites the wires and
# drops the router's patches. Written afterwards (run 019), the layout lost
# 194,705 patches, and the deck found 31,935 V1 enclosure errors on M2.
write_stage eco_routed

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $reports/eco.spef
