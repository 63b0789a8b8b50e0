# Functional mode, times in ps and loads in fF

# clocks
set core_period 1111
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fabric_clk -period 2500 [get_ports fabric_clk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The two clocks are asynchronous. Every crossing goes through a synchronizer or a
# handshake, so its delay is bounded to one core period instead of cut.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# Hold has no meaning across asynchronous clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# Scan is off in this mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The macros have a typical view only. Their setup and hold times grow by the
# same 10%, so a 50 ps hold is checked as 55 ps.
foreach macro {fakeregfile_64x64 fakeram7_128x64 fakeram7_64x256} {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$macro]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$macro]
  set_timing_derate -cell_check -early 1.10 [get_lib_cells */$macro]
  set_timing_derate -cell_check -late 1.10 [get_lib_cells */$macro]
}

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

# CXL ports
set cxl_inputs [get_ports -filter "direction == input" cxl*]
set cxl_outputs [get_ports -filter "direction == output" cxl*]
set_input_delay {*}$core_outside -max 500 $cxl_inputs
set_input_delay {*}$core_outside -min 0 $cxl_inputs
set_output_delay {*}$core_outside -max 500 $cxl_outputs
set_output_delay {*}$core_outside -min 0 $cxl_outputs

# planned macro clock offset
# The macros are clocked from an earlier branch of the tree, about 60 ps ahead of
# their registers at the slow corner. Until the tree is built the ideal clock
# carries that offset, so paths into and out of the macros are timed as planned.
# It is left out once the tree is built, because OpenSTA keeps a pin's ideal
# latency even on a propagated clock.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
  set macro_cells [get_cells -filter "ref_name =~ fake*" *]
  set macro_clock_pins [get_pins -of_objects $macro_cells -filter "direction == input && name =~ *clk"]
  set_clock_latency -60 $macro_clock_pins
}

# member ports
set member_budget [expr {0.65 * $core_period}]
set member_inputs [get_ports -filter "direction == input" mem*]
set member_outputs [get_ports -filter "direction == output" mem*]
set_input_delay {*}$core_outside -max $member_budget $member_inputs
set_input_delay {*}$core_outside -min 0 $member_inputs
set_output_delay {*}$core_outside -max $member_budget $member_outputs
set_output_delay {*}$core_outside -min 0 $member_outputs

# AHB port
set ahb_inputs [get_ports -filter "direction == input" ahb_*]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$fabric_outside -max 1250 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0 $ahb_inputs
set_output_delay {*}$fabric_outside -max 1250 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0 $ahb_outputs

# scan ports
# Chain 0 holds the fabric_clk registers, so its ports count from that clock.
set scan_budget [expr {0.5 * $core_period}]
set scan_inputs [get_ports -filter "direction == input" {scan_en test_mode scan_in[*]}]
set scan_inputs [lsearch -all -inline -not -exact $scan_inputs [get_ports {scan_in[0]}]]
set scan_outputs [get_ports -filter "direction == output" {scan_out[*]}]
set scan_outputs [lsearch -all -inline -not -exact $scan_outputs [get_ports {scan_out[0]}]]
set_input_delay {*}$core_outside -max $scan_budget $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
set_output_delay {*}$core_outside -max $scan_budget $scan_outputs
set_output_delay {*}$core_outside -min 0 $scan_outputs
set fabric_scan_budget 1250
set_input_delay {*}$fabric_outside -max $fabric_scan_budget [get_ports {scan_in[0]}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$fabric_outside -max $fabric_scan_budget [get_ports {scan_out[0]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[0]}]

# Resets are asserted asynchronously and released through the reset synchronizers,
# so they get the crossing bound and no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n fabric_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]
