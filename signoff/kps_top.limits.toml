kind = "block"
kit = "asap7"
cells = 26000

[limits]
ir_drop_pct = 2.2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[goal]]
figure = "ingress_gbps_per_lane"
value = "bench_ingress_gbps / bench_lanes"
min = 3.94

# Outline fixed at RTL freeze from the lane rows, channels of at most 12 um,
# the spine and the ingress and egress columns: 403.488 x 259.2 um
[[goal]]
figure = "die_area_um2"
max = 104585
