kind = "block"
kit = "asap7"

# planned size is about 50,000 instances after scan insertion; this is a ceiling at twice that
cells = 100000

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"

# clocks
# setup uncertainty is 3% of each period, hold uncertainty 8 ps

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.0273]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.15]

# traversal ports, north edge

[[timing.port]]
name = "tp*"
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# node-data pass-through, west in and east out

[[timing.port]]
name = "nd_*"
modes = ["func"]
input_ns = [0.0, 0.41]
output_ns = [0.0, 0.41]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# axi4 read to l2 and fault record, south edge

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8

[[timing.port]]
name = "flt_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8

# ahb-lite, south edge

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8

# sustained rate, four translations per cycle

[[goal]]
figure = "bench_utlb_hit_rate"
min = 4.0

[[goal]]
figure = "bench_mtlb_hit_rate"
min = 4.0

# latency in cycles

[[goal]]
figure = "bench_utlb_hit_latency"
max = 1

[[goal]]
figure = "bench_mtlb_hit_latency"
max = 9

# outline, 2:1 with the long side east-west

[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 1.999
max = 2.001

# outline at rtl freeze: 231.12 x 115.56 um, 52% starting utilization

[[goal]]
figure = "die_area_um2"
min = 26700
max = 26716
