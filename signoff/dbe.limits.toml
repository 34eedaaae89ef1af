kind = "block"
kit = "asap7"
cells = 100000

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[limits]
ir_drop_pct = 2.5

[power]
corner = "SS"
macro_mw = { fakeram7_256x256 = 2.5, fakeram_256x64 = 1.0, fakeram7_256x32 = 1.0 }

# functional clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.027]

# scan shift
[[timing.clock]]
name = ["clk", "hclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# stream inputs
[[timing.port]]
name = ["s0_axis_tdata", "s0_axis_tvalid", "s0_axis_tlast", "s0_axis_tuser", "s1_axis_tdata", "s1_axis_tvalid", "s1_axis_tlast", "s1_axis_tuser"]
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["m0_axis_tready", "m1_axis_tready"]
modes = ["func"]
input_ns = [0.0, 0.445]

# stream outputs
[[timing.port]]
name = ["m0_axis_tdata", "m0_axis_tvalid", "m0_axis_tlast", "m0_axis_tuser", "m1_axis_tdata", "m1_axis_tvalid", "m1_axis_tlast", "m1_axis_tuser", "s0_axis_tready", "s1_axis_tready"]
modes = ["func"]
output_ns = [0.0, 0.356]

# AHB-Lite slave and interrupt
[[timing.port]]
name = ["hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready"]
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["hrdata", "hreadyout", "hresp", "irq_done"]
modes = ["func"]
output_ns = [0.0, 2.0]

[[goal]]
figure = "bench_decompose_row_cycles"
max = 528

[[goal]]
figure = "bench_reconstruct_row_cycles"
max = 528

# outline fixed at RTL freeze: die 259.2 x 162.0 um
[[goal]]
figure = "die_area_um2"
min = 41990
max = 41991
