# PKTZ sign-off limits, from the specification

kind = "block"
kit = "asap7"

# planned size: about 50,000 instances before trial synthesis; the first
# synthesis at 16 banks gave 77,400 cells and the routed block about 85,000
# instances, so synthesis stays within 1.5 times this ceiling
cells = 100000

[limits]
ir_drop_pct = 3.0

[timing]
# longest bound on a crossing or an asynchronous input: one core period
max_delay_ns = 0.941

# functional clocks at the slow corner
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["fab_clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# scan shift drives every clock port at 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# raster input from the DMA, two blocks away
[[timing.port]]
name = ["s_raster_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# packet output to the adjacent transmit queue
[[timing.port]]
name = ["m_packet_*"]
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

# fabric completion bus, north in and south out
[[timing.port]]
name = ["fbus_*"]
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]

# register ring
[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# every port during scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# drivers and loads in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[routing]
top_layer = "M7"

[power]
macro_mw = { fakeram_256x64 = 3.0 }

# sustained workload: at least seven beats in eight
[[goal]]
figure = "bench_beat_rate_pct"
min = 87.5

# 1,200-octet payload in 46 cycles or fewer
[[goal]]
figure = "bench_packet_cycles"
max = 46

# outline at RTL freeze: 1.8 wide to 1 tall at a starting utilization of
# 42% of the frozen netlist, 314.93 x 175.935 um
[[goal]]
figure = "die_area_um2"
max = 55600

# every run that measures the sustained workload, whatever the DMA's order of
# streams (whole lines, or beats interleaved as the interface allows), holds
# the same two limits
[[goal]]
figure = "bench_min_beat_rate_pct"
min = 87.5

[[goal]]
figure = "bench_max_packet_cycles"
max = 46
