# Foggia-BRG sign-off limits, from the block specification

kind = "block"
kit = "asap7"

# planned size about 50,000 cells; this is the ceiling
cells = 100000

[timing]
max_delay_ns = 1.111

# clocks by mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = ["fabric_clk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# port budgets by interface and mode
[[timing.port]]
name = ["cxl*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["mem*"]
modes = ["func"]
input_pct = [0.0, 65.0]
output_pct = [0.0, 65.0]

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# drivers and loads of every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# macro power at full load
[power.macro_mw]
fakeregfile_64x64 = 3.0
fakeram7_128x64 = 2.0
fakeram7_64x256 = 3.0

# throughput and latency from the testbench
[[goal]]
figure = "bench_read_lines_per_kcycle"
min = 998

[[goal]]
figure = "bench_accepts_per_kcycle"
min = 1996

[[goal]]
figure = "bench_issue_latency_cycles"
max = 7

# outline at RTL freeze: 17,540 um2 of standard cells and 17,211 um2 of
# macros at 50% utilization give a core of 222.8 by 311.9 um, and the die
# with its 2.16 um margins is 227.1 by 316.2 um (71,820 um2)
[[goal]]
figure = "die_area_um2"
max = 71900
