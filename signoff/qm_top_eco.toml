include = "signoff/qm_top.limits.toml"
design = "designs/qm_top_eco.json"
# eight slices and some 60,000 cells of its own: every tool gets three times its usual time
patience = 3

[vars]
slice_views = "build/qm_slice_eco/views"

[files]
synth = "build/qm_top_eco/synth.v"
def = "build/qm_top_eco/final.def"
gds = "build/qm_top_eco/final.gds"

# mode shift in the RTL, which has no scan chains: every clock gate must pass the clock while scan_en is high.
# design.json already holds the twelve runs that a bench may have, and at gate level the inserted chains shift instead.
[[extra_bench]]
top = "qm_top_tb"
files = ["build/eco/tb/qm_tb_pkg.sv", "build/eco/tb/qm_top_tb.sv"]
inc = ["build/eco/tb"]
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
gds = "build/qm_slice_eco/final.gds"
lib = { slow = "$slice_views/qm_slice_ss.lib", typical = "$slice_views/qm_slice_tt.lib", fast = "$slice_views/qm_slice_ff.lib" }

# the register files inside every slice: a kit macro with a typical view only, and the project's own model
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["build/eco/rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["build/eco/rtl/macros/fakeregfile_64x64.sv"]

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

# bumps of 16 um, each rail on a 50 um pitch: power and ground alternate along every row and the rows lie symmetric
# about the spine (integration notes, bump map). Each bump feeds the three m9 straps under it along its pad.
[power]
# each slice draws what the specification gives its register files for IR analysis (4 x 1.5 mW and 5 x 1.0 mW)
# and its own run's logic power (74.79 mW less the 65.58 mW of its register files, 9.21 mW); the slice's own
# run adds those figures to the kit register files' Liberty power, so its 74.79 mW counts them twice
macro_mw.qm_slice = 20.21
# bump sources, written by flow/top/bumps.py
sources.VDD = [
  ["M9", 22.00, 25.38], ["M9", 22.00, 31.38], ["M9", 22.00, 37.38], ["M9", 25.00, 25.38], ["M9", 25.00, 31.38], ["M9", 25.00, 37.38], ["M9", 28.00, 25.38], ["M9", 28.00, 31.38], ["M9", 28.00, 37.38],
  ["M9", 72.00, 25.38], ["M9", 72.00, 31.38], ["M9", 72.00, 37.38], ["M9", 75.00, 25.38], ["M9", 75.00, 31.38], ["M9", 75.00, 37.38], ["M9", 78.00, 25.38], ["M9", 78.00, 31.38], ["M9", 78.00, 37.38],
  ["M9", 122.00, 25.38], ["M9", 122.00, 31.38], ["M9", 122.00, 37.38], ["M9", 125.00, 25.38], ["M9", 125.00, 31.38], ["M9", 125.00, 37.38], ["M9", 128.00, 25.38], ["M9", 128.00, 31.38], ["M9", 128.00, 37.38],
  ["M9", 172.00, 25.38], ["M9", 172.00, 31.38], ["M9", 172.00, 37.38], ["M9", 175.00, 25.38], ["M9", 175.00, 31.38], ["M9", 175.00, 37.38], ["M9", 178.00, 25.38], ["M9", 178.00, 31.38], ["M9", 178.00, 37.38],
  ["M9", 222.00, 25.38], ["M9", 222.00, 31.38], ["M9", 222.00, 37.38], ["M9", 225.00, 25.38], ["M9", 225.00, 31.38], ["M9", 225.00, 37.38], ["M9", 228.00, 25.38], ["M9", 228.00, 31.38], ["M9", 228.00, 37.38],
  ["M9", 272.00, 25.38], ["M9", 272.00, 31.38], ["M9", 272.00, 37.38], ["M9", 275.00, 25.38], ["M9", 275.00, 31.38], ["M9", 275.00, 37.38], ["M9", 278.00, 25.38], ["M9", 278.00, 31.38], ["M9", 278.00, 37.38],
  ["M9", 322.00, 25.38], ["M9", 322.00, 31.38], ["M9", 322.00, 37.38], ["M9", 325.00, 25.38], ["M9", 325.00, 31.38], ["M9", 325.00, 37.38], ["M9", 328.00, 25.38], ["M9", 328.00, 31.38], ["M9", 328.00, 37.38],
  ["M9", 372.00, 25.38], ["M9", 372.00, 31.38], ["M9", 372.00, 37.38], ["M9", 375.00, 25.38], ["M9", 375.00, 31.38], ["M9", 375.00, 37.38], ["M9", 378.00, 25.38], ["M9", 378.00, 31.38], ["M9", 378.00, 37.38],
  ["M9", 422.00, 25.38], ["M9", 422.00, 31.38], ["M9", 422.00, 37.38], ["M9", 425.00, 25.38], ["M9", 425.00, 31.38], ["M9", 425.00, 37.38], ["M9", 428.00, 25.38], ["M9", 428.00, 31.38], ["M9", 428.00, 37.38],
  ["M9", 472.00, 25.38], ["M9", 472.00, 31.38], ["M9", 472.00, 37.38], ["M9", 475.00, 25.38], ["M9", 475.00, 31.38], ["M9", 475.00, 37.38], ["M9", 478.00, 25.38], ["M9", 478.00, 31.38], ["M9", 478.00, 37.38],
  ["M9", 522.00, 25.38], ["M9", 522.00, 31.38], ["M9", 522.00, 37.38], ["M9", 525.00, 25.38], ["M9", 525.00, 31.38], ["M9", 525.00, 37.38], ["M9", 528.00, 25.38], ["M9", 528.00, 31.38], ["M9", 528.00, 37.38],
  ["M9", 22.00, 75.38], ["M9", 22.00, 81.38], ["M9", 22.00, 87.38], ["M9", 25.00, 75.38], ["M9", 25.00, 81.38], ["M9", 25.00, 87.38], ["M9", 28.00, 75.38], ["M9", 28.00, 81.38], ["M9", 28.00, 87.38],
  ["M9", 72.00, 75.38], ["M9", 72.00, 81.38], ["M9", 72.00, 87.38], ["M9", 75.00, 75.38], ["M9", 75.00, 81.38], ["M9", 75.00, 87.38], ["M9", 78.00, 75.38], ["M9", 78.00, 81.38], ["M9", 78.00, 87.38],
  ["M9", 122.00, 75.38], ["M9", 122.00, 81.38], ["M9", 122.00, 87.38], ["M9", 125.00, 75.38], ["M9", 125.00, 81.38], ["M9", 125.00, 87.38], ["M9", 128.00, 75.38], ["M9", 128.00, 81.38], ["M9", 128.00, 87.38],
  ["M9", 172.00, 75.38], ["M9", 172.00, 81.38], ["M9", 172.00, 87.38], ["M9", 175.00, 75.38], ["M9", 175.00, 81.38], ["M9", 175.00, 87.38], ["M9", 178.00, 75.38], ["M9", 178.00, 81.38], ["M9", 178.00, 87.38],
  ["M9", 222.00, 75.38], ["M9", 222.00, 81.38], ["M9", 222.00, 87.38], ["M9", 225.00, 75.38], ["M9", 225.00, 81.38], ["M9", 225.00, 87.38], ["M9", 228.00, 75.38], ["M9", 228.00, 81.38], ["M9", 228.00, 87.38],
  ["M9", 272.00, 75.38], ["M9", 272.00, 81.38], ["M9", 272.00, 87.38], ["M9", 275.00, 75.38], ["M9", 275.00, 81.38], ["M9", 275.00, 87.38], ["M9", 278.00, 75.38], ["M9", 278.00, 81.38], ["M9", 278.00, 87.38],
  ["M9", 322.00, 75.38], ["M9", 322.00, 81.38], ["M9", 322.00, 87.38], ["M9", 325.00, 75.38], ["M9", 325.00, 81.38], ["M9", 325.00, 87.38], ["M9", 328.00, 75.38], ["M9", 328.00, 81.38], ["M9", 328.00, 87.38],
  ["M9", 372.00, 75.38], ["M9", 372.00, 81.38], ["M9", 372.00, 87.38], ["M9", 375.00, 75.38], ["M9", 375.00, 81.38], ["M9", 375.00, 87.38], ["M9", 378.00, 75.38], ["M9", 378.00, 81.38], ["M9", 378.00, 87.38],
  ["M9", 422.00, 75.38], ["M9", 422.00, 81.38], ["M9", 422.00, 87.38], ["M9", 425.00, 75.38], ["M9", 425.00, 81.38], ["M9", 425.00, 87.38], ["M9", 428.00, 75.38], ["M9", 428.00, 81.38], ["M9", 428.00, 87.38],
  ["M9", 472.00, 75.38], ["M9", 472.00, 81.38], ["M9", 472.00, 87.38], ["M9", 475.00, 75.38], ["M9", 475.00, 81.38], ["M9", 475.00, 87.38], ["M9", 478.00, 75.38], ["M9", 478.00, 81.38], ["M9", 478.00, 87.38],
  ["M9", 522.00, 75.38], ["M9", 522.00, 81.38], ["M9", 522.00, 87.38], ["M9", 525.00, 75.38], ["M9", 525.00, 81.38], ["M9", 525.00, 87.38], ["M9", 528.00, 75.38], ["M9", 528.00, 81.38], ["M9", 528.00, 87.38],
  ["M9", 22.00, 125.38], ["M9", 22.00, 131.38], ["M9", 22.00, 137.38], ["M9", 25.00, 125.38], ["M9", 25.00, 131.38], ["M9", 25.00, 137.38], ["M9", 28.00, 125.38], ["M9", 28.00, 131.38], ["M9", 28.00, 137.38],
  ["M9", 72.00, 125.38], ["M9", 72.00, 131.38], ["M9", 72.00, 137.38], ["M9", 75.00, 125.38], ["M9", 75.00, 131.38], ["M9", 75.00, 137.38], ["M9", 78.00, 125.38], ["M9", 78.00, 131.38], ["M9", 78.00, 137.38],
  ["M9", 122.00, 125.38], ["M9", 122.00, 131.38], ["M9", 122.00, 137.38], ["M9", 125.00, 125.38], ["M9", 125.00, 131.38], ["M9", 125.00, 137.38], ["M9", 128.00, 125.38], ["M9", 128.00, 131.38], ["M9", 128.00, 137.38],
  ["M9", 172.00, 125.38], ["M9", 172.00, 131.38], ["M9", 172.00, 137.38], ["M9", 175.00, 125.38], ["M9", 175.00, 131.38], ["M9", 175.00, 137.38], ["M9", 178.00, 125.38], ["M9", 178.00, 131.38], ["M9", 178.00, 137.38],
  ["M9", 222.00, 125.38], ["M9", 222.00, 131.38], ["M9", 222.00, 137.38], ["M9", 225.00, 125.38], ["M9", 225.00, 131.38], ["M9", 225.00, 137.38], ["M9", 228.00, 125.38], ["M9", 228.00, 131.38], ["M9", 228.00, 137.38],
  ["M9", 272.00, 125.38], ["M9", 272.00, 131.38], ["M9", 272.00, 137.38], ["M9", 275.00, 125.38], ["M9", 275.00, 131.38], ["M9", 275.00, 137.38], ["M9", 278.00, 125.38], ["M9", 278.00, 131.38], ["M9", 278.00, 137.38],
  ["M9", 322.00, 125.38], ["M9", 322.00, 131.38], ["M9", 322.00, 137.38], ["M9", 325.00, 125.38], ["M9", 325.00, 131.38], ["M9", 325.00, 137.38], ["M9", 328.00, 125.38], ["M9", 328.00, 131.38], ["M9", 328.00, 137.38],
  ["M9", 372.00, 125.38], ["M9", 372.00, 131.38], ["M9", 372.00, 137.38], ["M9", 375.00, 125.38], ["M9", 375.00, 131.38], ["M9", 375.00, 137.38], ["M9", 378.00, 125.38], ["M9", 378.00, 131.38], ["M9", 378.00, 137.38],
  ["M9", 422.00, 125.38], ["M9", 422.00, 131.38], ["M9", 422.00, 137.38], ["M9", 425.00, 125.38], ["M9", 425.00, 131.38], ["M9", 425.00, 137.38], ["M9", 428.00, 125.38], ["M9", 428.00, 131.38], ["M9", 428.00, 137.38],
  ["M9", 472.00, 125.38], ["M9", 472.00, 131.38], ["M9", 472.00, 137.38], ["M9", 475.00, 125.38], ["M9", 475.00, 131.38], ["M9", 475.00, 137.38], ["M9", 478.00, 125.38], ["M9", 478.00, 131.38], ["M9", 478.00, 137.38],
  ["M9", 522.00, 125.38], ["M9", 522.00, 131.38], ["M9", 522.00, 137.38], ["M9", 525.00, 125.38], ["M9", 525.00, 131.38], ["M9", 525.00, 137.38], ["M9", 528.00, 125.38], ["M9", 528.00, 131.38], ["M9", 528.00, 137.38],
  ["M9", 22.00, 175.38], ["M9", 22.00, 181.38], ["M9", 22.00, 187.38], ["M9", 25.00, 175.38], ["M9", 25.00, 181.38], ["M9", 25.00, 187.38], ["M9", 28.00, 175.38], ["M9", 28.00, 181.38], ["M9", 28.00, 187.38],
  ["M9", 72.00, 175.38], ["M9", 72.00, 181.38], ["M9", 72.00, 187.38], ["M9", 75.00, 175.38], ["M9", 75.00, 181.38], ["M9", 75.00, 187.38], ["M9", 78.00, 175.38], ["M9", 78.00, 181.38], ["M9", 78.00, 187.38],
  ["M9", 122.00, 175.38], ["M9", 122.00, 181.38], ["M9", 122.00, 187.38], ["M9", 125.00, 175.38], ["M9", 125.00, 181.38], ["M9", 125.00, 187.38], ["M9", 128.00, 175.38], ["M9", 128.00, 181.38], ["M9", 128.00, 187.38],
  ["M9", 172.00, 175.38], ["M9", 172.00, 181.38], ["M9", 172.00, 187.38], ["M9", 175.00, 175.38], ["M9", 175.00, 181.38], ["M9", 175.00, 187.38], ["M9", 178.00, 175.38], ["M9", 178.00, 181.38], ["M9", 178.00, 187.38],
  ["M9", 222.00, 175.38], ["M9", 222.00, 181.38], ["M9", 222.00, 187.38], ["M9", 225.00, 175.38], ["M9", 225.00, 181.38], ["M9", 225.00, 187.38], ["M9", 228.00, 175.38], ["M9", 228.00, 181.38], ["M9", 228.00, 187.38],
  ["M9", 272.00, 175.38], ["M9", 272.00, 181.38], ["M9", 272.00, 187.38], ["M9", 275.00, 175.38], ["M9", 275.00, 181.38], ["M9", 275.00, 187.38], ["M9", 278.00, 175.38], ["M9", 278.00, 181.38], ["M9", 278.00, 187.38],
  ["M9", 322.00, 175.38], ["M9", 322.00, 181.38], ["M9", 322.00, 187.38], ["M9", 325.00, 175.38], ["M9", 325.00, 181.38], ["M9", 325.00, 187.38], ["M9", 328.00, 175.38], ["M9", 328.00, 181.38], ["M9", 328.00, 187.38],
  ["M9", 372.00, 175.38], ["M9", 372.00, 181.38], ["M9", 372.00, 187.38], ["M9", 375.00, 175.38], ["M9", 375.00, 181.38], ["M9", 375.00, 187.38], ["M9", 378.00, 175.38], ["M9", 378.00, 181.38], ["M9", 378.00, 187.38],
  ["M9", 422.00, 175.38], ["M9", 422.00, 181.38], ["M9", 422.00, 187.38], ["M9", 425.00, 175.38], ["M9", 425.00, 181.38], ["M9", 425.00, 187.38], ["M9", 428.00, 175.38], ["M9", 428.00, 181.38], ["M9", 428.00, 187.38],
  ["M9", 472.00, 175.38], ["M9", 472.00, 181.38], ["M9", 472.00, 187.38], ["M9", 475.00, 175.38], ["M9", 475.00, 181.38], ["M9", 475.00, 187.38], ["M9", 478.00, 175.38], ["M9", 478.00, 181.38], ["M9", 478.00, 187.38],
  ["M9", 522.00, 175.38], ["M9", 522.00, 181.38], ["M9", 522.00, 187.38], ["M9", 525.00, 175.38], ["M9", 525.00, 181.38], ["M9", 525.00, 187.38], ["M9", 528.00, 175.38], ["M9", 528.00, 181.38], ["M9", 528.00, 187.38],
]
sources.VSS = [
  ["M9", 47.00, 25.38], ["M9", 47.00, 31.38], ["M9", 47.00, 37.38], ["M9", 50.00, 25.38], ["M9", 50.00, 31.38], ["M9", 50.00, 37.38], ["M9", 53.00, 25.38], ["M9", 53.00, 31.38], ["M9", 53.00, 37.38],
  ["M9", 97.00, 25.38], ["M9", 97.00, 31.38], ["M9", 97.00, 37.38], ["M9", 100.00, 25.38], ["M9", 100.00, 31.38], ["M9", 100.00, 37.38], ["M9", 103.00, 25.38], ["M9", 103.00, 31.38], ["M9", 103.00, 37.38],
  ["M9", 147.00, 25.38], ["M9", 147.00, 31.38], ["M9", 147.00, 37.38], ["M9", 150.00, 25.38], ["M9", 150.00, 31.38], ["M9", 150.00, 37.38], ["M9", 153.00, 25.38], ["M9", 153.00, 31.38], ["M9", 153.00, 37.38],
  ["M9", 197.00, 25.38], ["M9", 197.00, 31.38], ["M9", 197.00, 37.38], ["M9", 200.00, 25.38], ["M9", 200.00, 31.38], ["M9", 200.00, 37.38], ["M9", 203.00, 25.38], ["M9", 203.00, 31.38], ["M9", 203.00, 37.38],
  ["M9", 247.00, 25.38], ["M9", 247.00, 31.38], ["M9", 247.00, 37.38], ["M9", 250.00, 25.38], ["M9", 250.00, 31.38], ["M9", 250.00, 37.38], ["M9", 253.00, 25.38], ["M9", 253.00, 31.38], ["M9", 253.00, 37.38],
  ["M9", 297.00, 25.38], ["M9", 297.00, 31.38], ["M9", 297.00, 37.38], ["M9", 300.00, 25.38], ["M9", 300.00, 31.38], ["M9", 300.00, 37.38], ["M9", 303.00, 25.38], ["M9", 303.00, 31.38], ["M9", 303.00, 37.38],
  ["M9", 347.00, 25.38], ["M9", 347.00, 31.38], ["M9", 347.00, 37.38], ["M9", 350.00, 25.38], ["M9", 350.00, 31.38], ["M9", 350.00, 37.38], ["M9", 353.00, 25.38], ["M9", 353.00, 31.38], ["M9", 353.00, 37.38],
  ["M9", 397.00, 25.38], ["M9", 397.00, 31.38], ["M9", 397.00, 37.38], ["M9", 400.00, 25.38], ["M9", 400.00, 31.38], ["M9", 400.00, 37.38], ["M9", 403.00, 25.38], ["M9", 403.00, 31.38], ["M9", 403.00, 37.38],
  ["M9", 447.00, 25.38], ["M9", 447.00, 31.38], ["M9", 447.00, 37.38], ["M9", 450.00, 25.38], ["M9", 450.00, 31.38], ["M9", 450.00, 37.38], ["M9", 453.00, 25.38], ["M9", 453.00, 31.38], ["M9", 453.00, 37.38],
  ["M9", 497.00, 25.38], ["M9", 497.00, 31.38], ["M9", 497.00, 37.38], ["M9", 500.00, 25.38], ["M9", 500.00, 31.38], ["M9", 500.00, 37.38], ["M9", 503.00, 25.38], ["M9", 503.00, 31.38], ["M9", 503.00, 37.38],
  ["M9", 547.00, 25.38], ["M9", 547.00, 31.38], ["M9", 547.00, 37.38], ["M9", 550.00, 25.38], ["M9", 550.00, 31.38], ["M9", 550.00, 37.38], ["M9", 553.00, 25.38], ["M9", 553.00, 31.38], ["M9", 553.00, 37.38],
  ["M9", 47.00, 75.38], ["M9", 47.00, 81.38], ["M9", 47.00, 87.38], ["M9", 50.00, 75.38], ["M9", 50.00, 81.38], ["M9", 50.00, 87.38], ["M9", 53.00, 75.38], ["M9", 53.00, 81.38], ["M9", 53.00, 87.38],
  ["M9", 97.00, 75.38], ["M9", 97.00, 81.38], ["M9", 97.00, 87.38], ["M9", 100.00, 75.38], ["M9", 100.00, 81.38], ["M9", 100.00, 87.38], ["M9", 103.00, 75.38], ["M9", 103.00, 81.38], ["M9", 103.00, 87.38],
  ["M9", 147.00, 75.38], ["M9", 147.00, 81.38], ["M9", 147.00, 87.38], ["M9", 150.00, 75.38], ["M9", 150.00, 81.38], ["M9", 150.00, 87.38], ["M9", 153.00, 75.38], ["M9", 153.00, 81.38], ["M9", 153.00, 87.38],
  ["M9", 197.00, 75.38], ["M9", 197.00, 81.38], ["M9", 197.00, 87.38], ["M9", 200.00, 75.38], ["M9", 200.00, 81.38], ["M9", 200.00, 87.38], ["M9", 203.00, 75.38], ["M9", 203.00, 81.38], ["M9", 203.00, 87.38],
  ["M9", 247.00, 75.38], ["M9", 247.00, 81.38], ["M9", 247.00, 87.38], ["M9", 250.00, 75.38], ["M9", 250.00, 81.38], ["M9", 250.00, 87.38], ["M9", 253.00, 75.38], ["M9", 253.00, 81.38], ["M9", 253.00, 87.38],
  ["M9", 297.00, 75.38], ["M9", 297.00, 81.38], ["M9", 297.00, 87.38], ["M9", 300.00, 75.38], ["M9", 300.00, 81.38], ["M9", 300.00, 87.38], ["M9", 303.00, 75.38], ["M9", 303.00, 81.38], ["M9", 303.00, 87.38],
  ["M9", 347.00, 75.38], ["M9", 347.00, 81.38], ["M9", 347.00, 87.38], ["M9", 350.00, 75.38], ["M9", 350.00, 81.38], ["M9", 350.00, 87.38], ["M9", 353.00, 75.38], ["M9", 353.00, 81.38], ["M9", 353.00, 87.38],
  ["M9", 397.00, 75.38], ["M9", 397.00, 81.38], ["M9", 397.00, 87.38], ["M9", 400.00, 75.38], ["M9", 400.00, 81.38], ["M9", 400.00, 87.38], ["M9", 403.00, 75.38], ["M9", 403.00, 81.38], ["M9", 403.00, 87.38],
  ["M9", 447.00, 75.38], ["M9", 447.00, 81.38], ["M9", 447.00, 87.38], ["M9", 450.00, 75.38], ["M9", 450.00, 81.38], ["M9", 450.00, 87.38], ["M9", 453.00, 75.38], ["M9", 453.00, 81.38], ["M9", 453.00, 87.38],
  ["M9", 497.00, 75.38], ["M9", 497.00, 81.38], ["M9", 497.00, 87.38], ["M9", 500.00, 75.38], ["M9", 500.00, 81.38], ["M9", 500.00, 87.38], ["M9", 503.00, 75.38], ["M9", 503.00, 81.38], ["M9", 503.00, 87.38],
  ["M9", 547.00, 75.38], ["M9", 547.00, 81.38], ["M9", 547.00, 87.38], ["M9", 550.00, 75.38], ["M9", 550.00, 81.38], ["M9", 550.00, 87.38], ["M9", 553.00, 75.38], ["M9", 553.00, 81.38], ["M9", 553.00, 87.38],
  ["M9", 47.00, 125.38], ["M9", 47.00, 131.38], ["M9", 47.00, 137.38], ["M9", 50.00, 125.38], ["M9", 50.00, 131.38], ["M9", 50.00, 137.38], ["M9", 53.00, 125.38], ["M9", 53.00, 131.38], ["M9", 53.00, 137.38],
  ["M9", 97.00, 125.38], ["M9", 97.00, 131.38], ["M9", 97.00, 137.38], ["M9", 100.00, 125.38], ["M9", 100.00, 131.38], ["M9", 100.00, 137.38], ["M9", 103.00, 125.38], ["M9", 103.00, 131.38], ["M9", 103.00, 137.38],
  ["M9", 147.00, 125.38], ["M9", 147.00, 131.38], ["M9", 147.00, 137.38], ["M9", 150.00, 125.38], ["M9", 150.00, 131.38], ["M9", 150.00, 137.38], ["M9", 153.00, 125.38], ["M9", 153.00, 131.38], ["M9", 153.00, 137.38],
  ["M9", 197.00, 125.38], ["M9", 197.00, 131.38], ["M9", 197.00, 137.38], ["M9", 200.00, 125.38], ["M9", 200.00, 131.38], ["M9", 200.00, 137.38], ["M9", 203.00, 125.38], ["M9", 203.00, 131.38], ["M9", 203.00, 137.38],
  ["M9", 247.00, 125.38], ["M9", 247.00, 131.38], ["M9", 247.00, 137.38], ["M9", 250.00, 125.38], ["M9", 250.00, 131.38], ["M9", 250.00, 137.38], ["M9", 253.00, 125.38], ["M9", 253.00, 131.38], ["M9", 253.00, 137.38],
  ["M9", 297.00, 125.38], ["M9", 297.00, 131.38], ["M9", 297.00, 137.38], ["M9", 300.00, 125.38], ["M9", 300.00, 131.38], ["M9", 300.00, 137.38], ["M9", 303.00, 125.38], ["M9", 303.00, 131.38], ["M9", 303.00, 137.38],
  ["M9", 347.00, 125.38], ["M9", 347.00, 131.38], ["M9", 347.00, 137.38], ["M9", 350.00, 125.38], ["M9", 350.00, 131.38], ["M9", 350.00, 137.38], ["M9", 353.00, 125.38], ["M9", 353.00, 131.38], ["M9", 353.00, 137.38],
  ["M9", 397.00, 125.38], ["M9", 397.00, 131.38], ["M9", 397.00, 137.38], ["M9", 400.00, 125.38], ["M9", 400.00, 131.38], ["M9", 400.00, 137.38], ["M9", 403.00, 125.38], ["M9", 403.00, 131.38], ["M9", 403.00, 137.38],
  ["M9", 447.00, 125.38], ["M9", 447.00, 131.38], ["M9", 447.00, 137.38], ["M9", 450.00, 125.38], ["M9", 450.00, 131.38], ["M9", 450.00, 137.38], ["M9", 453.00, 125.38], ["M9", 453.00, 131.38], ["M9", 453.00, 137.38],
  ["M9", 497.00, 125.38], ["M9", 497.00, 131.38], ["M9", 497.00, 137.38], ["M9", 500.00, 125.38], ["M9", 500.00, 131.38], ["M9", 500.00, 137.38], ["M9", 503.00, 125.38], ["M9", 503.00, 131.38], ["M9", 503.00, 137.38],
  ["M9", 547.00, 125.38], ["M9", 547.00, 131.38], ["M9", 547.00, 137.38], ["M9", 550.00, 125.38], ["M9", 550.00, 131.38], ["M9", 550.00, 137.38], ["M9", 553.00, 125.38], ["M9", 553.00, 131.38], ["M9", 553.00, 137.38],
  ["M9", 47.00, 175.38], ["M9", 47.00, 181.38], ["M9", 47.00, 187.38], ["M9", 50.00, 175.38], ["M9", 50.00, 181.38], ["M9", 50.00, 187.38], ["M9", 53.00, 175.38], ["M9", 53.00, 181.38], ["M9", 53.00, 187.38],
  ["M9", 97.00, 175.38], ["M9", 97.00, 181.38], ["M9", 97.00, 187.38], ["M9", 100.00, 175.38], ["M9", 100.00, 181.38], ["M9", 100.00, 187.38], ["M9", 103.00, 175.38], ["M9", 103.00, 181.38], ["M9", 103.00, 187.38],
  ["M9", 147.00, 175.38], ["M9", 147.00, 181.38], ["M9", 147.00, 187.38], ["M9", 150.00, 175.38], ["M9", 150.00, 181.38], ["M9", 150.00, 187.38], ["M9", 153.00, 175.38], ["M9", 153.00, 181.38], ["M9", 153.00, 187.38],
  ["M9", 197.00, 175.38], ["M9", 197.00, 181.38], ["M9", 197.00, 187.38], ["M9", 200.00, 175.38], ["M9", 200.00, 181.38], ["M9", 200.00, 187.38], ["M9", 203.00, 175.38], ["M9", 203.00, 181.38], ["M9", 203.00, 187.38],
  ["M9", 247.00, 175.38], ["M9", 247.00, 181.38], ["M9", 247.00, 187.38], ["M9", 250.00, 175.38], ["M9", 250.00, 181.38], ["M9", 250.00, 187.38], ["M9", 253.00, 175.38], ["M9", 253.00, 181.38], ["M9", 253.00, 187.38],
  ["M9", 297.00, 175.38], ["M9", 297.00, 181.38], ["M9", 297.00, 187.38], ["M9", 300.00, 175.38], ["M9", 300.00, 181.38], ["M9", 300.00, 187.38], ["M9", 303.00, 175.38], ["M9", 303.00, 181.38], ["M9", 303.00, 187.38],
  ["M9", 347.00, 175.38], ["M9", 347.00, 181.38], ["M9", 347.00, 187.38], ["M9", 350.00, 175.38], ["M9", 350.00, 181.38], ["M9", 350.00, 187.38], ["M9", 353.00, 175.38], ["M9", 353.00, 181.38], ["M9", 353.00, 187.38],
  ["M9", 397.00, 175.38], ["M9", 397.00, 181.38], ["M9", 397.00, 187.38], ["M9", 400.00, 175.38], ["M9", 400.00, 181.38], ["M9", 400.00, 187.38], ["M9", 403.00, 175.38], ["M9", 403.00, 181.38], ["M9", 403.00, 187.38],
  ["M9", 447.00, 175.38], ["M9", 447.00, 181.38], ["M9", 447.00, 187.38], ["M9", 450.00, 175.38], ["M9", 450.00, 181.38], ["M9", 450.00, 187.38], ["M9", 453.00, 175.38], ["M9", 453.00, 181.38], ["M9", 453.00, 187.38],
  ["M9", 497.00, 175.38], ["M9", 497.00, 181.38], ["M9", 497.00, 187.38], ["M9", 500.00, 175.38], ["M9", 500.00, 181.38], ["M9", 500.00, 187.38], ["M9", 503.00, 175.38], ["M9", 503.00, 181.38], ["M9", 503.00, 187.38],
  ["M9", 547.00, 175.38], ["M9", 547.00, 181.38], ["M9", 547.00, 187.38], ["M9", 550.00, 175.38], ["M9", 550.00, 181.38], ["M9", 550.00, 187.38], ["M9", 553.00, 175.38], ["M9", 553.00, 181.38], ["M9", 553.00, 187.38],
]
# end of bump sources
