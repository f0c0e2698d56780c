# Larches-BFE sign-off limits, from the specification's targets
kind = "block"
kit = "asap7"

# planned size, about 48,000 cells; sign-off allows 1.5 times it
cells = 48000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# power taken by each SRAM macro for IR drop, in mW
[power.macro_mw]
fakeram_256x128 = 2.5
fakeram7_64x28 = 0.4
fakeram7_64x21 = 0.4

# compute clock, 1105.92 MHz, nine cycles per 122.88 Msps sample period
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.904224
uncertainty_ns = [0.008, 0.027]

# fabric clock of the control link, 245.76 MHz
[[timing.clock]]
name = ["fabric_clk"]
modes = ["func"]
period_ns = 4.06901
uncertainty_ns = [0.008, 0.027]

# scan shift, 100 MHz on every clock input
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# sample buses and frame strobe, on clk
[[timing.port]]
name = ["donor_*", "access_*", "frame_strobe"]
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

# control link, on fabric_clk
[[timing.port]]
name = ["ctl_*"]
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

# scan access from the test controller, 20% of the shift period each way
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# drivers and loads of every port in both modes
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# throughput: nine cycles per sample period, from the workload run
[[goal]]
figure = "bench_period_cycles"
max = 9.0

# latency from a period's first input slot to its first output slot
[[goal]]
figure = "bench_max_latency_cycles"
max = 16

# latency is constant over every run
[[goal]]
figure = "latency_spread_cycles"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0

# outline at RTL freeze: 1.6:1 at the specification's 54% starting utilization
# (196.128 x 123.120 um); the block must fit in it from now on
[[goal]]
figure = "die_area_um2"
max = 24150
