include = "signoff/dbe.limits.toml"
design = "design.json"
# The flat block of about 60,000 cells with eight SRAMs gets four times the default time-outs.
patience = 4

[files]
synth = "build/flow/results/asap7/dbe/base/1_2_yosys.v"
odb = "build/flow/results/asap7/dbe/base/6_final.odb"
gds = "build/flow/results/asap7/dbe/base/6_final.gds"

# The layout is a new run at release 1.4's frozen outline. The start is release 1.4's final
# DEF cut down to its outline, rows, pins and macros, written by scripts/outline_def from the base
# that make base rebuilds and compares.
[frozen]
start = "runs/release-1.4/outline.def"
keep = ["ports", "pins", "pin_order", "outline"]

# modes
[[mode]]
name = "func"
sdc = ["constraints/dbe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dbe_shift.sdc"]

# ports beyond the specification's budgets, as the constraints give them
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3

[[timing.port]]
name = ["hresetn"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_in"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["scan_out"]
output_ns = [0.0, 0.356]

# scan shift mode, with the functional budgets
[[timing.port]]
name = ["s0_axis_tdata", "s0_axis_tvalid", "s0_axis_tlast", "s0_axis_tuser", "s1_axis_tdata", "s1_axis_tvalid", "s1_axis_tlast", "s1_axis_tuser"]
modes = ["shift"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["m0_axis_tready", "m1_axis_tready"]
modes = ["shift"]
input_ns = [0.0, 0.445]

[[timing.port]]
name = ["m0_axis_tdata", "m0_axis_tvalid", "m0_axis_tlast", "m0_axis_tuser", "m1_axis_tdata", "m1_axis_tvalid", "m1_axis_tlast", "m1_axis_tuser", "s0_axis_tready", "s1_axis_tready"]
modes = ["shift"]
output_ns = [0.0, 0.356]

[[timing.port]]
name = ["hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready", "rst_n"]
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["hrdata", "hreadyout", "hresp", "irq_done"]
modes = ["shift"]
output_ns = [0.0, 2.0]

# SRAMs, simulated by the project's models because the kit's OR each write into the old word
# The views are build-time copies of the kit's without internal or leakage power, so power
# and IR count each macro at the specification's figure in macro_mw alone (DR-10). Their
# timing is the kit's, unchanged.
[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.sv"]
lib = { slow = "build/views/fakeram7_256x256.lib", typical = "build/views/fakeram7_256x256.lib", fast = "build/views/fakeram7_256x256.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]
lib = { slow = "build/views/fakeram_256x64.lib", typical = "build/views/fakeram_256x64.lib", fast = "build/views/fakeram_256x64.lib" }

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]
lib = { slow = "build/views/fakeram7_256x32.lib", typical = "build/views/fakeram7_256x32.lib", fast = "build/views/fakeram7_256x32.lib" }

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain flops after synthesis and are stitched into chains after global placement, so the RTL ties scan_out low"

# ports that the register map and the stream rules leave constant or unread
[[allow]]
what = "constant_output"
names = ["hrdata[20]", "hrdata[21]", "hrdata[23]", "hrdata[24]", "hrdata[25]", "hrdata[27]", "hrdata[28]", "hrdata[29]", "hrdata[31]"]
reason = "no register of the map has a bit at these positions, and bits not listed read 0 (doc/interface.rst, Registers)"

[[allow]]
what = "unread_input"
names = ["hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "no writable register has a bit at these positions, and bits not listed are ignored on a write (doc/interface.rst, Registers)"

[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "htrans[0]"]
reason = "registers are word-aligned, so haddr[1:0] are ignored, and a transfer is taken on htrans[1] alone, which NONSEQ and SEQ share (doc/interface.rst, Bus behaviour)"

[[allow]]
what = "unread_input"
names = ["s0_axis_tdata[13]", "s0_axis_tdata[14]", "s0_axis_tdata[15]", "s0_axis_tdata[29]", "s0_axis_tdata[30]", "s0_axis_tdata[31]", "s1_axis_tdata[12]", "s1_axis_tdata[13]", "s1_axis_tdata[14]", "s1_axis_tdata[15]", "s1_axis_tdata[28]", "s1_axis_tdata[29]", "s1_axis_tdata[30]", "s1_axis_tdata[31]"]
reason = "the engine reads bits [11:0] of a pixel half and bits [12:0] of a band half and ignores the other bits (doc/interface.rst, Beat format), so synthesis removes the input registers of those bits, which nothing reads"

[[allow]]
what = "unread_input"
names = ["s0_axis_tlast", "s1_axis_tlast"]
reason = "rows are counted from the active WIDTH and HEIGHT, so the input streams' tlast is not used (doc/interface.rst, Streams)"

# resets
# rst_n also clears the core reset's release flop at once, so that the fabric side's copy of
# the core reset asserts while clk is stopped (R5-1). The flop needs no synchronizer of its
# own: its D is held at 0 while the synchronized stage is 0, and that stage stays 0 for at
# least one clk edge after rst_n rises, so the end of the clear cannot change the flop.
# formal/reset_sync.sby proves on the RTL that the flop stays 0 through the 33rd clk edge
# after rst_n rises, at any phase of rst_n against clk (make formal).
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_reset_sync.release_q*"]
modes = ["func"]
reason = "the release flop clears with rst_n at once and is released only by the synchronized stage, which holds its D at 0 for at least one clk edge after rst_n rises, as formal/reset_sync.sby proves on the RTL"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through the two-stage reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_sync*release_q*"]
to = ["u_cdc*u_core_reset_sync*"]
stages = 2
modes = ["func"]
reason = "the synchronized core reset is copied into the hclk domain"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode passes rst_n straight to the core reset, and the tester drives it in step with clk during scan"

[[crossing]]
scheme = "synchroniser"
from = ["hresetn"]
to = ["u_cdc*u_fabric_reset_sync*"]
stages = 2
reason = "the fabric reset is copied into the clk domain"

# toggles and levels
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc*request_toggle*"]
stages = 3
reason = "the swap request toggle, hclk to clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc*acknowledge_toggle*"]
stages = 3
reason = "the swap acknowledge toggle, clk to hclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc*done_toggle*"]
stages = 3
reason = "the strip done toggle, clk to hclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc*busy_q*"]
stages = 2
reason = "the busy level, clk to hclk"

# parameter set
[[crossing]]
scheme = "qualified"
from = ["u_cdc*request_params*"]
reason = "the request's copy of the shadow set changes only when a swap request is sent, a fabric reset leaves it alone, and the core captures it only on the synchronized request"

[power]
workload = "test=workload"
# The block's M9 straps continue into the SoC grid at its south and north edges, so each
# strap's two ends are its feed points, 1 um inside the 259.2 x 162.0 um outline. The points
# move with the outline and the grid.
sources.VDD = [
  ["M9", 10.56, 1.0], ["M9", 21.36, 1.0], ["M9", 32.16, 1.0], ["M9", 42.96, 1.0], ["M9", 53.76, 1.0], ["M9", 64.56, 1.0], ["M9", 75.36, 1.0], ["M9", 86.16, 1.0],
  ["M9", 96.96, 1.0], ["M9", 107.76, 1.0], ["M9", 118.56, 1.0], ["M9", 129.36, 1.0], ["M9", 140.16, 1.0], ["M9", 150.96, 1.0], ["M9", 161.76, 1.0], ["M9", 172.56, 1.0],
  ["M9", 183.36, 1.0], ["M9", 194.16, 1.0], ["M9", 204.96, 1.0], ["M9", 215.76, 1.0], ["M9", 226.56, 1.0], ["M9", 237.36, 1.0], ["M9", 248.16, 1.0],
  ["M9", 10.56, 161.0], ["M9", 21.36, 161.0], ["M9", 32.16, 161.0], ["M9", 42.96, 161.0], ["M9", 53.76, 161.0], ["M9", 64.56, 161.0], ["M9", 75.36, 161.0], ["M9", 86.16, 161.0],
  ["M9", 96.96, 161.0], ["M9", 107.76, 161.0], ["M9", 118.56, 161.0], ["M9", 129.36, 161.0], ["M9", 140.16, 161.0], ["M9", 150.96, 161.0], ["M9", 161.76, 161.0], ["M9", 172.56, 161.0],
  ["M9", 183.36, 161.0], ["M9", 194.16, 161.0], ["M9", 204.96, 161.0], ["M9", 215.76, 161.0], ["M9", 226.56, 161.0], ["M9", 237.36, 161.0], ["M9", 248.16, 161.0],
]
sources.VSS = [
  ["M9", 8.16, 1.0], ["M9", 18.96, 1.0], ["M9", 29.76, 1.0], ["M9", 40.56, 1.0], ["M9", 51.36, 1.0], ["M9", 62.16, 1.0], ["M9", 72.96, 1.0], ["M9", 83.76, 1.0],
  ["M9", 94.56, 1.0], ["M9", 105.36, 1.0], ["M9", 116.16, 1.0], ["M9", 126.96, 1.0], ["M9", 137.76, 1.0], ["M9", 148.56, 1.0], ["M9", 159.36, 1.0], ["M9", 170.16, 1.0],
  ["M9", 180.96, 1.0], ["M9", 191.76, 1.0], ["M9", 202.56, 1.0], ["M9", 213.36, 1.0], ["M9", 224.16, 1.0], ["M9", 234.96, 1.0], ["M9", 245.76, 1.0], ["M9", 256.56, 1.0],
  ["M9", 8.16, 161.0], ["M9", 18.96, 161.0], ["M9", 29.76, 161.0], ["M9", 40.56, 161.0], ["M9", 51.36, 161.0], ["M9", 62.16, 161.0], ["M9", 72.96, 161.0], ["M9", 83.76, 161.0],
  ["M9", 94.56, 161.0], ["M9", 105.36, 161.0], ["M9", 116.16, 161.0], ["M9", 126.96, 161.0], ["M9", 137.76, 161.0], ["M9", 148.56, 161.0], ["M9", 159.36, 161.0], ["M9", 170.16, 161.0],
  ["M9", 180.96, 161.0], ["M9", 191.76, 161.0], ["M9", 202.56, 161.0], ["M9", 213.36, 161.0], ["M9", 224.16, 161.0], ["M9", 234.96, 161.0], ["M9", 245.76, 161.0], ["M9", 256.56, 161.0],
]
