# Lakeside-CIR channel impulse response accumulator, top level
kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_slew_ns = 0.6

# functional clocks, mutually asynchronous
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.2859
uncertainty_ns = [0.05, 0.2186]

[[timing.clock]]
name = "adc_clk"
modes = ["func"]
period_ns = 8.0128
uncertainty_ns = [0.05, 0.2404]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 26.0416
uncertainty_ns = [0.05, 0.7813]

# scan shift at 20 MHz on all three clock ports
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# readout port, fixed by the ranging engine. Both ways its delays count from the core_clk edge at
# the block's pin, the engine's own edge: the outputs take no credit for the block's clock
# insertion, and the inputs' earliest and latest changes count from the same edge.
[[timing.port]]
name = "rd_*"
modes = ["func"]
input_ns = [0.0, 4.74]
output_ns = [0.0, 4.74]
against = "pin"
load_ff = 20

# sample input from the adjacent AFE deserializer
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_pct = [0, 45]

# register port
[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# sustained sample rate at full input rate, from the workload run
[[goal]]
figure = "bench_msps"
min = 998.4

# core cycles to deliver a 64-lag window while accumulation runs
[[goal]]
figure = "bench_window_cycles"
max = 1500

# outline fixed at RTL freeze: 2233.92 x 1489.32 um, 3:2, 52 % starting utilization
[[goal]]
figure = "die_area_um2"
min = 3326900
max = 3327150
