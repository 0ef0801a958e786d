# window transition engine, flat ASAP7 block: the specification's limits
kind = "block"
kit = "asap7"

# about 50,000 cells planned; this is a ceiling of twice that
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power for the static IR analysis
[power.macro_mw]
fakeram_256x128 = 2.0
fakeram7_256x32 = 0.8

# clocks in functional mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# both clocks in scan shift, at 100 MHz
[[timing.clock]]
name = ["core_clk", "reg_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# fetch stream from the frame-store reader, west edge
[[timing.port]]
name = ["fetch_*"]
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

# pixel stream to the display pipe, east edge
[[timing.port]]
name = ["pixel_*"]
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

# frame sync from the timing generator, north edge
[[timing.port]]
name = ["frame_sync"]
modes = ["func"]
input_ns = [0.0, 0.518]

# register port on reg_clk, north edge
[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr", "reg_wdata", "reg_rdata", "reg_ack"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# every port in every mode: the neighbour's driver and load
[[timing.port]]
name = ["*"]
modes = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# throughput of the sustained workload run: with every layer at 1:1 the fetch
# stream allows 3/LAYERS pixels per clock, and one layer alone must reach one
# pixel per clock
[[goal]]
figure = "fetch_limited_rate"
value = "bench_all_layers_pixels_per_kcycle * bench_layers"
min = 3000

[[goal]]
figure = "bench_one_layer_pixels_per_kcycle"
min = 1000

# outline fixed at RTL freeze: cells and macros of the frozen netlist at 54%
# utilization of the core, three wide by two high, with the die margin
[[goal]]
figure = "die_area_um2"
max = 40675
