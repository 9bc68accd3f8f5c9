# Azolla-PCU targets, from the specification
kind = "block"
kit = "asap7"

# ceiling at twice the planned 50,000 placed cells
cells = 100000

[limits]
ir_drop_pct = 3

[timing]
max_fanout = 24

# main clock, 1.0 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# register ring clock, 250 MHz, asynchronous to clk
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

# scan shift at 100 MHz on both clocks
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# west edge point stream
[[timing.port]]
name = "pt_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# west edge header stream
[[timing.port]]
name = "hdr_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# north edge cull status
[[timing.port]]
name = "st_*"
modes = ["func"]
output_ns = [0.0, 0.4]

# east edge record port
[[timing.port]]
name = "rec_*"
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

# south edge register ring
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 1.6]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 1.6]

[[timing.port]]
name = "ring_node_id*"
modes = ["func"]
input_ns = [0.0, 1.6]

# signal layers M1 to M7, power on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# one point per cycle, sustained
[[goal]]
figure = "bench_points_per_kcycle"
min = 1000

# fixed latencies
[[goal]]
figure = "bench_max_patch_latency_cycles"
max = 36

[[goal]]
figure = "bench_max_record_latency_cycles"
max = 5

# outline fixed at RTL freeze: 53% starting utilization of the frozen
# netlist at 1.2:1, a die of 207.36 x 172.80 um
[[goal]]
figure = "die_area_um2"
max = 35832
