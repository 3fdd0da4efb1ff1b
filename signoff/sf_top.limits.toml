# sf_top: limits from the Gerfalcon-SF specification
kind = "block"
kit = "asap7"

# planned size of the top's own logic is about 15,000 cells; this ceiling is twice that
cells = 30000

[timing]
max_slew_ns = 0.120
# longest bound on a crossing between clk and cfg_clk
max_delay_ns = 1.0

# functional clock, 900 MHz at SS 0.63 V 100 C
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

# register port clock, 100 MHz, asynchronous to clk
[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# scan shift at 100 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# requests from the cluster's request network, west edge
[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# results to the snoop dispatch, east edge
[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# register port on cfg_clk, south edge
[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# resets and scan ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# every port in scan shift, 40% of the 10 ns shift period each way
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[limits]
# the top's share of the 2% static drop; each slice takes the other 0.4%
ir_drop_pct = 1.6

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# sustained workload: eight cores, one request per slice every two cycles
[[goal]]
figure = "bench_requests_per_clock"
min = 4.0

# request to result without contention
[[goal]]
figure = "bench_latency_cycles"
max = 8

# outline at RTL freeze: eight slices stacked with channels of at most 12 um, the west column and the east
# strip; 2% above the frozen die
[[goal]]
figure = "die_area_um2"
max = 170000
