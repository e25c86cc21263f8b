# Eight-lane derivative of the top level: the same lane, clocks, modes and
# ports as kps_top, with LANES = 8 (64 SRAMs).
kind = "block"
kit = "asap7"
# Twice the top logic estimate of 13,000 cells, which was made for eight
# lanes.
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

# 32 GB/s across eight lanes: one 32-bit chunk per lane per cycle.
[[goal]]
figure = "ingress_gbps_per_lane"
value = "bench_ingress_gbps / bench_lanes"
min = 3.94

[[goal]]
figure = "bench_lanes"
min = 8
max = 8

# Die cost: no more die area per lane than the six-lane top's outline
# (104,585 um2 for six lanes), with channels of at most 12 um.
[[goal]]
figure = "die_area_um2"
max = 139447
