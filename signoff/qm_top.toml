include = "signoff/qm_top.limits.toml"
design = "design.json"

[vars]
slice_views = "build/qm_slice/views"

[files]
synth = "build/qm_top/synth.v"
def = "build/qm_top/final.def"
gds = "build/qm_top/final.gds"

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

[[crossing]]
scheme = "other"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "in shift the synchronizer flops take their scan input, so the reset pins reach no chain"

# bumps of 16 um on a 50 um pitch for each rail, power at (25 + 50i, 25 + 50j) and ground at (50 + 50i, 50 + 50j),
# fed into the two m9 straps that run under each bump
[power]
sources.VDD = [
  ["M9", 20.0, 25.0], ["M9", 30.0, 25.0], ["M9", 20.0, 75.0], ["M9", 30.0, 75.0], ["M9", 20.0, 125.0], ["M9", 30.0, 125.0],
  ["M9", 20.0, 175.0], ["M9", 30.0, 175.0], ["M9", 70.0, 25.0], ["M9", 80.0, 25.0], ["M9", 70.0, 75.0], ["M9", 80.0, 75.0],
  ["M9", 70.0, 125.0], ["M9", 80.0, 125.0], ["M9", 70.0, 175.0], ["M9", 80.0, 175.0], ["M9", 120.0, 25.0], ["M9", 130.0, 25.0],
  ["M9", 120.0, 75.0], ["M9", 130.0, 75.0], ["M9", 120.0, 125.0], ["M9", 130.0, 125.0], ["M9", 120.0, 175.0], ["M9", 130.0, 175.0],
  ["M9", 170.0, 25.0], ["M9", 180.0, 25.0], ["M9", 170.0, 75.0], ["M9", 180.0, 75.0], ["M9", 170.0, 125.0], ["M9", 180.0, 125.0],
  ["M9", 170.0, 175.0], ["M9", 180.0, 175.0], ["M9", 220.0, 25.0], ["M9", 230.0, 25.0], ["M9", 220.0, 75.0], ["M9", 230.0, 75.0],
  ["M9", 220.0, 125.0], ["M9", 230.0, 125.0], ["M9", 220.0, 175.0], ["M9", 230.0, 175.0], ["M9", 270.0, 25.0], ["M9", 280.0, 25.0],
  ["M9", 270.0, 75.0], ["M9", 280.0, 75.0], ["M9", 270.0, 125.0], ["M9", 280.0, 125.0], ["M9", 270.0, 175.0], ["M9", 280.0, 175.0],
  ["M9", 320.0, 25.0], ["M9", 330.0, 25.0], ["M9", 320.0, 75.0], ["M9", 330.0, 75.0], ["M9", 320.0, 125.0], ["M9", 330.0, 125.0],
  ["M9", 320.0, 175.0], ["M9", 330.0, 175.0], ["M9", 370.0, 25.0], ["M9", 380.0, 25.0], ["M9", 370.0, 75.0], ["M9", 380.0, 75.0],
  ["M9", 370.0, 125.0], ["M9", 380.0, 125.0], ["M9", 370.0, 175.0], ["M9", 380.0, 175.0], ["M9", 420.0, 25.0], ["M9", 430.0, 25.0],
  ["M9", 420.0, 75.0], ["M9", 430.0, 75.0], ["M9", 420.0, 125.0], ["M9", 430.0, 125.0], ["M9", 420.0, 175.0], ["M9", 430.0, 175.0],
  ["M9", 470.0, 25.0], ["M9", 480.0, 25.0], ["M9", 470.0, 75.0], ["M9", 480.0, 75.0], ["M9", 470.0, 125.0], ["M9", 480.0, 125.0],
  ["M9", 470.0, 175.0], ["M9", 480.0, 175.0], ["M9", 520.0, 25.0], ["M9", 530.0, 25.0], ["M9", 520.0, 75.0], ["M9", 530.0, 75.0],
  ["M9", 520.0, 125.0], ["M9", 530.0, 125.0], ["M9", 520.0, 175.0], ["M9", 530.0, 175.0], ["M9", 570.0, 25.0], ["M9", 570.0, 75.0],
  ["M9", 570.0, 125.0], ["M9", 570.0, 175.0],
]
sources.VSS = [
  ["M9", 45.0, 50.0], ["M9", 55.0, 50.0], ["M9", 45.0, 100.0], ["M9", 55.0, 100.0], ["M9", 45.0, 150.0], ["M9", 55.0, 150.0],
  ["M9", 45.0, 200.0], ["M9", 55.0, 200.0], ["M9", 95.0, 50.0], ["M9", 105.0, 50.0], ["M9", 95.0, 100.0], ["M9", 105.0, 100.0],
  ["M9", 95.0, 150.0], ["M9", 105.0, 150.0], ["M9", 95.0, 200.0], ["M9", 105.0, 200.0], ["M9", 145.0, 50.0], ["M9", 155.0, 50.0],
  ["M9", 145.0, 100.0], ["M9", 155.0, 100.0], ["M9", 145.0, 150.0], ["M9", 155.0, 150.0], ["M9", 145.0, 200.0], ["M9", 155.0, 200.0],
  ["M9", 195.0, 50.0], ["M9", 205.0, 50.0], ["M9", 195.0, 100.0], ["M9", 205.0, 100.0], ["M9", 195.0, 150.0], ["M9", 205.0, 150.0],
  ["M9", 195.0, 200.0], ["M9", 205.0, 200.0], ["M9", 245.0, 50.0], ["M9", 255.0, 50.0], ["M9", 245.0, 100.0], ["M9", 255.0, 100.0],
  ["M9", 245.0, 150.0], ["M9", 255.0, 150.0], ["M9", 245.0, 200.0], ["M9", 255.0, 200.0], ["M9", 295.0, 50.0], ["M9", 305.0, 50.0],
  ["M9", 295.0, 100.0], ["M9", 305.0, 100.0], ["M9", 295.0, 150.0], ["M9", 305.0, 150.0], ["M9", 295.0, 200.0], ["M9", 305.0, 200.0],
  ["M9", 345.0, 50.0], ["M9", 355.0, 50.0], ["M9", 345.0, 100.0], ["M9", 355.0, 100.0], ["M9", 345.0, 150.0], ["M9", 355.0, 150.0],
  ["M9", 345.0, 200.0], ["M9", 355.0, 200.0], ["M9", 395.0, 50.0], ["M9", 405.0, 50.0], ["M9", 395.0, 100.0], ["M9", 405.0, 100.0],
  ["M9", 395.0, 150.0], ["M9", 405.0, 150.0], ["M9", 395.0, 200.0], ["M9", 405.0, 200.0], ["M9", 445.0, 50.0], ["M9", 455.0, 50.0],
  ["M9", 445.0, 100.0], ["M9", 455.0, 100.0], ["M9", 445.0, 150.0], ["M9", 455.0, 150.0], ["M9", 445.0, 200.0], ["M9", 455.0, 200.0],
  ["M9", 495.0, 50.0], ["M9", 505.0, 50.0], ["M9", 495.0, 100.0], ["M9", 505.0, 100.0], ["M9", 495.0, 150.0], ["M9", 505.0, 150.0],
  ["M9", 495.0, 200.0], ["M9", 505.0, 200.0], ["M9", 545.0, 50.0], ["M9", 555.0, 50.0], ["M9", 545.0, 100.0], ["M9", 555.0, 100.0],
  ["M9", 545.0, 150.0], ["M9", 555.0, 150.0], ["M9", 545.0, 200.0], ["M9", 555.0, 200.0],
]
