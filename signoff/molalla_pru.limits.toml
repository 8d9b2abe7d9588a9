kind = "block"
kit = "asap7"
cells = 96000                   # ceiling, twice the planned 48,000 instances

[limits]
ir_drop_pct = 2.0               # static drop on each rail

[routing]
top_layer = "M7"                # signals on M1 to M7
top_supply_layer = "M9"         # M8 and M9 carry the supply grid

[timing]
max_delay_ns = 1.0              # clock-domain crossings and asynchronous inputs

# functional mode

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["rpt_clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# scan shift mode, every clock port at the shift rate

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# sample ports (mod_*, dac_*) take the catch-all, which the named entries tighten
[[timing.port]]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["rpt_*"]
modes = ["func"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.560]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# supply currents of the memories, for static IR drop
[power]
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.fakeram7_128x64 = 0.5
macro_mw.fakeram_256x64 = 0.5
macro_mw.fakeram7_256x32 = 0.5

[[goal]]
figure = "bench_samples_per_cycle"
min = 2.0

# outline fixed at RTL freeze: the frozen netlist's 9,027 um2 of cells and the nine macros at 54%
# utilization and 1.6:1 give a core of 193.536 x 120.960 um and a die of 193.968 x 125.280 um
[[goal]]
figure = "die_area_um2"
max = 24301.0
