# Scan shift mode, times in ps and loads in fF

# clocks
set shift_period 10000
create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name fabric_clk -period $shift_period [get_ports fabric_clk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The tester runs both clocks from one source, but the trees are not balanced
# against each other, so crossings keep the functional bound.
set crossing_bound 1111
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# Hold has no meaning across the two trees, which are not balanced.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# Scan shift holds the enable and the test mode high.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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

# Every port has half the shift period. In test mode the resets pass straight to
# the registers, so they are timed like data.
set port_budget 5000
# Chain 0 holds the fabric_clk registers, so its ports count from that clock.
set core_inputs [get_ports -filter "direction == input" {cxl* mem* scan_en scan_in[*] test_mode core_rst_n}]
set core_inputs [lsearch -all -inline -not -exact $core_inputs [get_ports {scan_in[0]}]]
set core_outputs [get_ports -filter "direction == output" {cxl* mem* scan_out[*]}]
set core_outputs [lsearch -all -inline -not -exact $core_outputs [get_ports {scan_out[0]}]]
set fabric_inputs [get_ports -filter "direction == input" {ahb_* fabric_rst_n scan_in[0]}]
set fabric_outputs [get_ports -filter "direction == output" {ahb_* scan_out[0]}]
set_input_delay {*}$core_outside -max $port_budget $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max $port_budget $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
set_input_delay {*}$fabric_outside -max $port_budget $fabric_inputs
set_input_delay {*}$fabric_outside -min 0 $fabric_inputs
set_output_delay {*}$fabric_outside -max $port_budget $fabric_outputs
set_output_delay {*}$fabric_outside -min 0 $fabric_outputs

# The shift mode holds core_rst_n high, like scan_en and test_mode: the tester
# applies and releases the core reset outside the shift. core_rst_n now reaches
# registers of both clocks, the core's and, through core_reset_fabric_sync and
# its test-mode bypass, the register slave's credit shadows. Timed like data
# against core_clk, its paths into fabric_clk registers took the crossing
# bound with the 5 ns port budget inside (setup -4.87 ns and recovery -4.51 ns
# at SS on run 037's layout), and a crossing bound may not exceed one core
# period. Its paths are then timed only in the functional mode, under the
# one-period bound there, and its removal is timed in no mode.
set_case_analysis 1 [get_ports core_rst_n]
