kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3.0

[timing]
max_delay_ns = 1.0

# The 1 GHz grade, for a 4.0 GS/s read channel (4 samples per clk_smp cycle).
# Uncertainties and port budgets keep their absolute values from the 900 MHz
# grade: jitter and the SoC's own launch and capture do not scale with the clock.
[[timing.clock]]
name = "clk_smp"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.100]

[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 0.440]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "stat_*"
modes = ["func"]
output_ns = [0.0, 0.550]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Macro power for IR at 1 GHz: the 900 MHz figures (3.0 and 1.8 mW) scaled by
# the access rate.
[power]
macro_mw.fakeram_256x64 = 3.334
macro_mw.fakeram7_256x32 = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_sweep_cycles"
max = 2112

# The same L as the 900 MHz grade: the bounding box of 262.44 x 131.22 um
[[goal]]
figure = "die_area_um2"
max = 34437.4
