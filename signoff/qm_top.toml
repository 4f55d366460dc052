include = "signoff/qm_top.limits.toml"
design = "design.json"
# eight slices and some 60,000 cells of its own: every tool gets three times its usual time
patience = 3

[vars]
slice_views = "build/qm_slice/views"

[files]
synth = "build/qm_top/synth.v"
def = "build/qm_top/final.def"
gds = "build/qm_top/final.gds"

# mode shift in the RTL, which has no scan chains: every clock gate must pass the clock while scan_en is high.
# design.json already holds the twelve runs that a bench may have, and at gate level the inserted chains shift instead.
[[extra_bench]]
top = "qm_top_tb"
files = ["tb/qm_tb_pkg.sv", "tb/qm_top_tb.sv"]
inc = ["tb"]
plusargs = ["+test=shift"]

[[mode]]
name = "func"
sdc = ["constraints/qm_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qm_top_shift.sdc"]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# clocks and resets come from the same drivers as the data
[[timing.port]]
name = "core_clk"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cfg_clk"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*_rst_n"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "qm_slice"
lef = "$slice_views/qm_slice.lef"
gds = "build/qm_slice/final.gds"
lib = { slow = "$slice_views/qm_slice_ss.lib", typical = "$slice_views/qm_slice_tt.lib", fast = "$slice_views/qm_slice_ff.lib" }

# the register files inside every slice: a kit macro with a typical view only, and the project's own model
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "AXI4-Lite accesses are word aligned and the register file decodes address bits 15:2 alone"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops of the top are swapped in after the floorplan and stitched by location after a first placement"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "both resets are asserted asynchronously at their pins and enter a two-flop synchronizer of their own domain"

# the top's cells once the scan chains follow the clock tree and the port registers stand at their ports
[[goal]]
figure = "cell_area_um2"
max = 11299.9

[[goal]]
figure = "power_mw"
max = 189.4

# bumps of 16 um, each rail on a 50 um pitch: power and ground alternate along every row and the rows lie symmetric
# about the spine (integration notes, bump map). Each bump feeds the two m9 straps under it along its pad.
[power]
# each slice draws what the specification gives its register files for IR analysis (4 x 1.5 mW and 5 x 1.0 mW)
# and its own run's logic power (74.99 mW less the 65.59 mW of its register files, 9.40 mW); the slice's own
# run adds those figures to the kit register files' Liberty power, so its 74.99 mW counts them twice
macro_mw.qm_slice = 20.40
# bump sources, written by flow/top/bumps.py
sources.VDD = [
  ["M9", 21.50, 25.38], ["M9", 21.50, 31.38], ["M9", 21.50, 37.38], ["M9", 28.50, 25.38], ["M9", 28.50, 31.38], ["M9", 28.50, 37.38],
  ["M9", 71.50, 25.38], ["M9", 71.50, 31.38], ["M9", 71.50, 37.38], ["M9", 78.50, 25.38], ["M9", 78.50, 31.38], ["M9", 78.50, 37.38],
  ["M9", 121.50, 25.38], ["M9", 121.50, 31.38], ["M9", 121.50, 37.38], ["M9", 128.50, 25.38], ["M9", 128.50, 31.38], ["M9", 128.50, 37.38],
  ["M9", 171.50, 25.38], ["M9", 171.50, 31.38], ["M9", 171.50, 37.38], ["M9", 178.50, 25.38], ["M9", 178.50, 31.38], ["M9", 178.50, 37.38],
  ["M9", 221.50, 25.38], ["M9", 221.50, 31.38], ["M9", 221.50, 37.38], ["M9", 228.50, 25.38], ["M9", 228.50, 31.38], ["M9", 228.50, 37.38],
  ["M9", 271.50, 25.38], ["M9", 271.50, 31.38], ["M9", 271.50, 37.38], ["M9", 278.50, 25.38], ["M9", 278.50, 31.38], ["M9", 278.50, 37.38],
  ["M9", 321.50, 25.38], ["M9", 321.50, 31.38], ["M9", 321.50, 37.38], ["M9", 328.50, 25.38], ["M9", 328.50, 31.38], ["M9", 328.50, 37.38],
  ["M9", 371.50, 25.38], ["M9", 371.50, 31.38], ["M9", 371.50, 37.38], ["M9", 378.50, 25.38], ["M9", 378.50, 31.38], ["M9", 378.50, 37.38],
  ["M9", 421.50, 25.38], ["M9", 421.50, 31.38], ["M9", 421.50, 37.38], ["M9", 428.50, 25.38], ["M9", 428.50, 31.38], ["M9", 428.50, 37.38],
  ["M9", 471.50, 25.38], ["M9", 471.50, 31.38], ["M9", 471.50, 37.38], ["M9", 478.50, 25.38], ["M9", 478.50, 31.38], ["M9", 478.50, 37.38],
  ["M9", 521.50, 25.38], ["M9", 521.50, 31.38], ["M9", 521.50, 37.38], ["M9", 528.50, 25.38], ["M9", 528.50, 31.38], ["M9", 528.50, 37.38],
  ["M9", 21.50, 75.38], ["M9", 21.50, 81.38], ["M9", 21.50, 87.38], ["M9", 28.50, 75.38], ["M9", 28.50, 81.38], ["M9", 28.50, 87.38],
  ["M9", 71.50, 75.38], ["M9", 71.50, 81.38], ["M9", 71.50, 87.38], ["M9", 78.50, 75.38], ["M9", 78.50, 81.38], ["M9", 78.50, 87.38],
  ["M9", 121.50, 75.38], ["M9", 121.50, 81.38], ["M9", 121.50, 87.38], ["M9", 128.50, 75.38], ["M9", 128.50, 81.38], ["M9", 128.50, 87.38],
  ["M9", 171.50, 75.38], ["M9", 171.50, 81.38], ["M9", 171.50, 87.38], ["M9", 178.50, 75.38], ["M9", 178.50, 81.38], ["M9", 178.50, 87.38],
  ["M9", 221.50, 75.38], ["M9", 221.50, 81.38], ["M9", 221.50, 87.38], ["M9", 228.50, 75.38], ["M9", 228.50, 81.38], ["M9", 228.50, 87.38],
  ["M9", 271.50, 75.38], ["M9", 271.50, 81.38], ["M9", 271.50, 87.38], ["M9", 278.50, 75.38], ["M9", 278.50, 81.38], ["M9", 278.50, 87.38],
  ["M9", 321.50, 75.38], ["M9", 321.50, 81.38], ["M9", 321.50, 87.38], ["M9", 328.50, 75.38], ["M9", 328.50, 81.38], ["M9", 328.50, 87.38],
  ["M9", 371.50, 75.38], ["M9", 371.50, 81.38], ["M9", 371.50, 87.38], ["M9", 378.50, 75.38], ["M9", 378.50, 81.38], ["M9", 378.50, 87.38],
  ["M9", 421.50, 75.38], ["M9", 421.50, 81.38], ["M9", 421.50, 87.38], ["M9", 428.50, 75.38], ["M9", 428.50, 81.38], ["M9", 428.50, 87.38],
  ["M9", 471.50, 75.38], ["M9", 471.50, 81.38], ["M9", 471.50, 87.38], ["M9", 478.50, 75.38], ["M9", 478.50, 81.38], ["M9", 478.50, 87.38],
  ["M9", 521.50, 75.38], ["M9", 521.50, 81.38], ["M9", 521.50, 87.38], ["M9", 528.50, 75.38], ["M9", 528.50, 81.38], ["M9", 528.50, 87.38],
  ["M9", 21.50, 125.38], ["M9", 21.50, 131.38], ["M9", 21.50, 137.38], ["M9", 28.50, 125.38], ["M9", 28.50, 131.38], ["M9", 28.50, 137.38],
  ["M9", 71.50, 125.38], ["M9", 71.50, 131.38], ["M9", 71.50, 137.38], ["M9", 78.50, 125.38], ["M9", 78.50, 131.38], ["M9", 78.50, 137.38],
  ["M9", 121.50, 125.38], ["M9", 121.50, 131.38], ["M9", 121.50, 137.38], ["M9", 128.50, 125.38], ["M9", 128.50, 131.38], ["M9", 128.50, 137.38],
  ["M9", 171.50, 125.38], ["M9", 171.50, 131.38], ["M9", 171.50, 137.38], ["M9", 178.50, 125.38], ["M9", 178.50, 131.38], ["M9", 178.50, 137.38],
  ["M9", 221.50, 125.38], ["M9", 221.50, 131.38], ["M9", 221.50, 137.38], ["M9", 228.50, 125.38], ["M9", 228.50, 131.38], ["M9", 228.50, 137.38],
  ["M9", 271.50, 125.38], ["M9", 271.50, 131.38], ["M9", 271.50, 137.38], ["M9", 278.50, 125.38], ["M9", 278.50, 131.38], ["M9", 278.50, 137.38],
  ["M9", 321.50, 125.38], ["M9", 321.50, 131.38], ["M9", 321.50, 137.38], ["M9", 328.50, 125.38], ["M9", 328.50, 131.38], ["M9", 328.50, 137.38],
  ["M9", 371.50, 125.38], ["M9", 371.50, 131.38], ["M9", 371.50, 137.38], ["M9", 378.50, 125.38], ["M9", 378.50, 131.38], ["M9", 378.50, 137.38],
  ["M9", 421.50, 125.38], ["M9", 421.50, 131.38], ["M9", 421.50, 137.38], ["M9", 428.50, 125.38], ["M9", 428.50, 131.38], ["M9", 428.50, 137.38],
  ["M9", 471.50, 125.38], ["M9", 471.50, 131.38], ["M9", 471.50, 137.38], ["M9", 478.50, 125.38], ["M9", 478.50, 131.38], ["M9", 478.50, 137.38],
  ["M9", 521.50, 125.38], ["M9", 521.50, 131.38], ["M9", 521.50, 137.38], ["M9", 528.50, 125.38], ["M9", 528.50, 131.38], ["M9", 528.50, 137.38],
  ["M9", 21.50, 175.38], ["M9", 21.50, 181.38], ["M9", 21.50, 187.38], ["M9", 28.50, 175.38], ["M9", 28.50, 181.38], ["M9", 28.50, 187.38],
  ["M9", 71.50, 175.38], ["M9", 71.50, 181.38], ["M9", 71.50, 187.38], ["M9", 78.50, 175.38], ["M9", 78.50, 181.38], ["M9", 78.50, 187.38],
  ["M9", 121.50, 175.38], ["M9", 121.50, 181.38], ["M9", 121.50, 187.38], ["M9", 128.50, 175.38], ["M9", 128.50, 181.38], ["M9", 128.50, 187.38],
  ["M9", 171.50, 175.38], ["M9", 171.50, 181.38], ["M9", 171.50, 187.38], ["M9", 178.50, 175.38], ["M9", 178.50, 181.38], ["M9", 178.50, 187.38],
  ["M9", 221.50, 175.38], ["M9", 221.50, 181.38], ["M9", 221.50, 187.38], ["M9", 228.50, 175.38], ["M9", 228.50, 181.38], ["M9", 228.50, 187.38],
  ["M9", 271.50, 175.38], ["M9", 271.50, 181.38], ["M9", 271.50, 187.38], ["M9", 278.50, 175.38], ["M9", 278.50, 181.38], ["M9", 278.50, 187.38],
  ["M9", 321.50, 175.38], ["M9", 321.50, 181.38], ["M9", 321.50, 187.38], ["M9", 328.50, 175.38], ["M9", 328.50, 181.38], ["M9", 328.50, 187.38],
  ["M9", 371.50, 175.38], ["M9", 371.50, 181.38], ["M9", 371.50, 187.38], ["M9", 378.50, 175.38], ["M9", 378.50, 181.38], ["M9", 378.50, 187.38],
  ["M9", 421.50, 175.38], ["M9", 421.50, 181.38], ["M9", 421.50, 187.38], ["M9", 428.50, 175.38], ["M9", 428.50, 181.38], ["M9", 428.50, 187.38],
  ["M9", 471.50, 175.38], ["M9", 471.50, 181.38], ["M9", 471.50, 187.38], ["M9", 478.50, 175.38], ["M9", 478.50, 181.38], ["M9", 478.50, 187.38],
  ["M9", 521.50, 175.38], ["M9", 521.50, 181.38], ["M9", 521.50, 187.38], ["M9", 528.50, 175.38], ["M9", 528.50, 181.38], ["M9", 528.50, 187.38],
]
sources.VSS = [
  ["M9", 46.50, 25.38], ["M9", 46.50, 31.38], ["M9", 46.50, 37.38], ["M9", 53.50, 25.38], ["M9", 53.50, 31.38], ["M9", 53.50, 37.38],
  ["M9", 96.50, 25.38], ["M9", 96.50, 31.38], ["M9", 96.50, 37.38], ["M9", 103.50, 25.38], ["M9", 103.50, 31.38], ["M9", 103.50, 37.38],
  ["M9", 146.50, 25.38], ["M9", 146.50, 31.38], ["M9", 146.50, 37.38], ["M9", 153.50, 25.38], ["M9", 153.50, 31.38], ["M9", 153.50, 37.38],
  ["M9", 196.50, 25.38], ["M9", 196.50, 31.38], ["M9", 196.50, 37.38], ["M9", 203.50, 25.38], ["M9", 203.50, 31.38], ["M9", 203.50, 37.38],
  ["M9", 246.50, 25.38], ["M9", 246.50, 31.38], ["M9", 246.50, 37.38], ["M9", 253.50, 25.38], ["M9", 253.50, 31.38], ["M9", 253.50, 37.38],
  ["M9", 296.50, 25.38], ["M9", 296.50, 31.38], ["M9", 296.50, 37.38], ["M9", 303.50, 25.38], ["M9", 303.50, 31.38], ["M9", 303.50, 37.38],
  ["M9", 346.50, 25.38], ["M9", 346.50, 31.38], ["M9", 346.50, 37.38], ["M9", 353.50, 25.38], ["M9", 353.50, 31.38], ["M9", 353.50, 37.38],
  ["M9", 396.50, 25.38], ["M9", 396.50, 31.38], ["M9", 396.50, 37.38], ["M9", 403.50, 25.38], ["M9", 403.50, 31.38], ["M9", 403.50, 37.38],
  ["M9", 446.50, 25.38], ["M9", 446.50, 31.38], ["M9", 446.50, 37.38], ["M9", 453.50, 25.38], ["M9", 453.50, 31.38], ["M9", 453.50, 37.38],
  ["M9", 496.50, 25.38], ["M9", 496.50, 31.38], ["M9", 496.50, 37.38], ["M9", 503.50, 25.38], ["M9", 503.50, 31.38], ["M9", 503.50, 37.38],
  ["M9", 546.50, 25.38], ["M9", 546.50, 31.38], ["M9", 546.50, 37.38], ["M9", 553.50, 25.38], ["M9", 553.50, 31.38], ["M9", 553.50, 37.38],
  ["M9", 46.50, 75.38], ["M9", 46.50, 81.38], ["M9", 46.50, 87.38], ["M9", 53.50, 75.38], ["M9", 53.50, 81.38], ["M9", 53.50, 87.38],
  ["M9", 96.50, 75.38], ["M9", 96.50, 81.38], ["M9", 96.50, 87.38], ["M9", 103.50, 75.38], ["M9", 103.50, 81.38], ["M9", 103.50, 87.38],
  ["M9", 146.50, 75.38], ["M9", 146.50, 81.38], ["M9", 146.50, 87.38], ["M9", 153.50, 75.38], ["M9", 153.50, 81.38], ["M9", 153.50, 87.38],
  ["M9", 196.50, 75.38], ["M9", 196.50, 81.38], ["M9", 196.50, 87.38], ["M9", 203.50, 75.38], ["M9", 203.50, 81.38], ["M9", 203.50, 87.38],
  ["M9", 246.50, 75.38], ["M9", 246.50, 81.38], ["M9", 246.50, 87.38], ["M9", 253.50, 75.38], ["M9", 253.50, 81.38], ["M9", 253.50, 87.38],
  ["M9", 296.50, 75.38], ["M9", 296.50, 81.38], ["M9", 296.50, 87.38], ["M9", 303.50, 75.38], ["M9", 303.50, 81.38], ["M9", 303.50, 87.38],
  ["M9", 346.50, 75.38], ["M9", 346.50, 81.38], ["M9", 346.50, 87.38], ["M9", 353.50, 75.38], ["M9", 353.50, 81.38], ["M9", 353.50, 87.38],
  ["M9", 396.50, 75.38], ["M9", 396.50, 81.38], ["M9", 396.50, 87.38], ["M9", 403.50, 75.38], ["M9", 403.50, 81.38], ["M9", 403.50, 87.38],
  ["M9", 446.50, 75.38], ["M9", 446.50, 81.38], ["M9", 446.50, 87.38], ["M9", 453.50, 75.38], ["M9", 453.50, 81.38], ["M9", 453.50, 87.38],
  ["M9", 496.50, 75.38], ["M9", 496.50, 81.38], ["M9", 496.50, 87.38], ["M9", 503.50, 75.38], ["M9", 503.50, 81.38], ["M9", 503.50, 87.38],
  ["M9", 546.50, 75.38], ["M9", 546.50, 81.38], ["M9", 546.50, 87.38], ["M9", 553.50, 75.38], ["M9", 553.50, 81.38], ["M9", 553.50, 87.38],
  ["M9", 46.50, 125.38], ["M9", 46.50, 131.38], ["M9", 46.50, 137.38], ["M9", 53.50, 125.38], ["M9", 53.50, 131.38], ["M9", 53.50, 137.38],
  ["M9", 96.50, 125.38], ["M9", 96.50, 131.38], ["M9", 96.50, 137.38], ["M9", 103.50, 125.38], ["M9", 103.50, 131.38], ["M9", 103.50, 137.38],
  ["M9", 146.50, 125.38], ["M9", 146.50, 131.38], ["M9", 146.50, 137.38], ["M9", 153.50, 125.38], ["M9", 153.50, 131.38], ["M9", 153.50, 137.38],
  ["M9", 196.50, 125.38], ["M9", 196.50, 131.38], ["M9", 196.50, 137.38], ["M9", 203.50, 125.38], ["M9", 203.50, 131.38], ["M9", 203.50, 137.38],
  ["M9", 246.50, 125.38], ["M9", 246.50, 131.38], ["M9", 246.50, 137.38], ["M9", 253.50, 125.38], ["M9", 253.50, 131.38], ["M9", 253.50, 137.38],
  ["M9", 296.50, 125.38], ["M9", 296.50, 131.38], ["M9", 296.50, 137.38], ["M9", 303.50, 125.38], ["M9", 303.50, 131.38], ["M9", 303.50, 137.38],
  ["M9", 346.50, 125.38], ["M9", 346.50, 131.38], ["M9", 346.50, 137.38], ["M9", 353.50, 125.38], ["M9", 353.50, 131.38], ["M9", 353.50, 137.38],
  ["M9", 396.50, 125.38], ["M9", 396.50, 131.38], ["M9", 396.50, 137.38], ["M9", 403.50, 125.38], ["M9", 403.50, 131.38], ["M9", 403.50, 137.38],
  ["M9", 446.50, 125.38], ["M9", 446.50, 131.38], ["M9", 446.50, 137.38], ["M9", 453.50, 125.38], ["M9", 453.50, 131.38], ["M9", 453.50, 137.38],
  ["M9", 496.50, 125.38], ["M9", 496.50, 131.38], ["M9", 496.50, 137.38], ["M9", 503.50, 125.38], ["M9", 503.50, 131.38], ["M9", 503.50, 137.38],
  ["M9", 546.50, 125.38], ["M9", 546.50, 131.38], ["M9", 546.50, 137.38], ["M9", 553.50, 125.38], ["M9", 553.50, 131.38], ["M9", 553.50, 137.38],
  ["M9", 46.50, 175.38], ["M9", 46.50, 181.38], ["M9", 46.50, 187.38], ["M9", 53.50, 175.38], ["M9", 53.50, 181.38], ["M9", 53.50, 187.38],
  ["M9", 96.50, 175.38], ["M9", 96.50, 181.38], ["M9", 96.50, 187.38], ["M9", 103.50, 175.38], ["M9", 103.50, 181.38], ["M9", 103.50, 187.38],
  ["M9", 146.50, 175.38], ["M9", 146.50, 181.38], ["M9", 146.50, 187.38], ["M9", 153.50, 175.38], ["M9", 153.50, 181.38], ["M9", 153.50, 187.38],
  ["M9", 196.50, 175.38], ["M9", 196.50, 181.38], ["M9", 196.50, 187.38], ["M9", 203.50, 175.38], ["M9", 203.50, 181.38], ["M9", 203.50, 187.38],
  ["M9", 246.50, 175.38], ["M9", 246.50, 181.38], ["M9", 246.50, 187.38], ["M9", 253.50, 175.38], ["M9", 253.50, 181.38], ["M9", 253.50, 187.38],
  ["M9", 296.50, 175.38], ["M9", 296.50, 181.38], ["M9", 296.50, 187.38], ["M9", 303.50, 175.38], ["M9", 303.50, 181.38], ["M9", 303.50, 187.38],
  ["M9", 346.50, 175.38], ["M9", 346.50, 181.38], ["M9", 346.50, 187.38], ["M9", 353.50, 175.38], ["M9", 353.50, 181.38], ["M9", 353.50, 187.38],
  ["M9", 396.50, 175.38], ["M9", 396.50, 181.38], ["M9", 396.50, 187.38], ["M9", 403.50, 175.38], ["M9", 403.50, 181.38], ["M9", 403.50, 187.38],
  ["M9", 446.50, 175.38], ["M9", 446.50, 181.38], ["M9", 446.50, 187.38], ["M9", 453.50, 175.38], ["M9", 453.50, 181.38], ["M9", 453.50, 187.38],
  ["M9", 496.50, 175.38], ["M9", 496.50, 181.38], ["M9", 496.50, 187.38], ["M9", 503.50, 175.38], ["M9", 503.50, 181.38], ["M9", 503.50, 187.38],
  ["M9", 546.50, 175.38], ["M9", 546.50, 181.38], ["M9", 546.50, 187.38], ["M9", 553.50, 175.38], ["M9", 553.50, 181.38], ["M9", 553.50, 187.38],
]
# end of bump sources
