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

# The late change touches slice_enqueue alone, so every other module but the top, which cannot be kept,
# is simulated without mutants. Their mutants were judged in the frozen design's sign-off.
[[mutants.keep]]
module = "qm_sync"
reason = "unchanged by the late change"

[[mutants.keep]]
module = "qm_clock_gate"
reason = "unchanged by the late change"

[[mutants.keep]]
module = "slice_ecc_encode"
reason = "unchanged by the late change"

[[mutants.keep]]
module = "slice_ecc_decode"
reason = "unchanged by the late change"

[[mutants.keep]]
module = "qm_sram_64x64"
reason = "unchanged by the late change"

[[mutants.keep]]
module = "qm_sram_128x64"
reason = "unchanged by the late change"

[[mutants.keep]]
module = "slice_free_list"
reason = "unchanged by the late change"

[[mutants.keep]]
module = "slice_counters"
reason = "unchanged by the late change"

[[mutants.keep]]
module = "slice_registers"
reason = "unchanged by the late change"

[[mutants.keep]]
module = "slice_queue_state"
reason = "unchanged by the late change"

[[mutants.keep]]
module = "slice_dequeue"
reason = "unchanged by the late change"

[[mutants.keep]]
module = "slice_refill"
reason = "unchanged by the late change"

[[mutants.keep]]
module = "qm_slice"
reason = "unchanged by the late change"

[[mutants.keep]]
module = "top_reset"
reason = "unchanged by the late change"

[[mutants.keep]]
module = "top_event_counter"
reason = "unchanged by the late change"

[[mutants.keep]]
module = "top_skid_fifo"
reason = "unchanged by the late change"

[[mutants.keep]]
module = "top_slice_station"
reason = "unchanged by the late change"

[[mutants.keep]]
module = "top_enqueue_distributor"
reason = "unchanged by the late change"

[[mutants.keep]]
module = "top_dequeue_station"
reason = "unchanged by the late change"

[[mutants.keep]]
module = "top_response_buffer"
reason = "unchanged by the late change"

[[mutants.keep]]
module = "top_dequeue_router"
reason = "unchanged by the late change"

[[mutants.keep]]
module = "top_occupancy"
reason = "unchanged by the late change"

[[mutants.keep]]
module = "top_ecc_log"
reason = "unchanged by the late change"

[[mutants.keep]]
module = "top_axi_registers"
reason = "unchanged by the late change"

# bumps of 16 um on a 50 um pitch for each rail, power at (25 + 50i, 25 + 50j) and ground at (50 + 50i, 50 + 50j).
# Each bump feeds the two m9 straps that run under it, at three points along the width of its pad.
[power]
# each slice draws what the specification gives its register files for IR analysis (4 x 1.5 mW and 5 x 1.0 mW)
# and its own run's logic power (74.79 mW less the 65.58 mW of its register files, 9.21 mW); the slice's own
# run adds those figures to the kit register files' Liberty power, so its 74.79 mW counts them twice
macro_mw.qm_slice = 20.21
sources.VDD = [
  ["M9", 20.0, 19.0], ["M9", 20.0, 25.0], ["M9", 20.0, 31.0], ["M9", 30.0, 19.0], ["M9", 30.0, 25.0], ["M9", 30.0, 31.0],
  ["M9", 20.0, 69.0], ["M9", 20.0, 75.0], ["M9", 20.0, 81.0], ["M9", 30.0, 69.0], ["M9", 30.0, 75.0], ["M9", 30.0, 81.0],
  ["M9", 20.0, 119.0], ["M9", 20.0, 125.0], ["M9", 20.0, 131.0], ["M9", 30.0, 119.0], ["M9", 30.0, 125.0], ["M9", 30.0, 131.0],
  ["M9", 20.0, 169.0], ["M9", 20.0, 175.0], ["M9", 20.0, 181.0], ["M9", 30.0, 169.0], ["M9", 30.0, 175.0], ["M9", 30.0, 181.0],
  ["M9", 70.0, 19.0], ["M9", 70.0, 25.0], ["M9", 70.0, 31.0], ["M9", 80.0, 19.0], ["M9", 80.0, 25.0], ["M9", 80.0, 31.0],
  ["M9", 70.0, 69.0], ["M9", 70.0, 75.0], ["M9", 70.0, 81.0], ["M9", 80.0, 69.0], ["M9", 80.0, 75.0], ["M9", 80.0, 81.0],
  ["M9", 70.0, 119.0], ["M9", 70.0, 125.0], ["M9", 70.0, 131.0], ["M9", 80.0, 119.0], ["M9", 80.0, 125.0], ["M9", 80.0, 131.0],
  ["M9", 70.0, 169.0], ["M9", 70.0, 175.0], ["M9", 70.0, 181.0], ["M9", 80.0, 169.0], ["M9", 80.0, 175.0], ["M9", 80.0, 181.0],
  ["M9", 120.0, 19.0], ["M9", 120.0, 25.0], ["M9", 120.0, 31.0], ["M9", 130.0, 19.0], ["M9", 130.0, 25.0], ["M9", 130.0, 31.0],
  ["M9", 120.0, 69.0], ["M9", 120.0, 75.0], ["M9", 120.0, 81.0], ["M9", 130.0, 69.0], ["M9", 130.0, 75.0], ["M9", 130.0, 81.0],
  ["M9", 120.0, 119.0], ["M9", 120.0, 125.0], ["M9", 120.0, 131.0], ["M9", 130.0, 119.0], ["M9", 130.0, 125.0], ["M9", 130.0, 131.0],
  ["M9", 120.0, 169.0], ["M9", 120.0, 175.0], ["M9", 120.0, 181.0], ["M9", 130.0, 169.0], ["M9", 130.0, 175.0], ["M9", 130.0, 181.0],
  ["M9", 170.0, 19.0], ["M9", 170.0, 25.0], ["M9", 170.0, 31.0], ["M9", 180.0, 19.0], ["M9", 180.0, 25.0], ["M9", 180.0, 31.0],
  ["M9", 170.0, 69.0], ["M9", 170.0, 75.0], ["M9", 170.0, 81.0], ["M9", 180.0, 69.0], ["M9", 180.0, 75.0], ["M9", 180.0, 81.0],
  ["M9", 170.0, 119.0], ["M9", 170.0, 125.0], ["M9", 170.0, 131.0], ["M9", 180.0, 119.0], ["M9", 180.0, 125.0], ["M9", 180.0, 131.0],
  ["M9", 170.0, 169.0], ["M9", 170.0, 175.0], ["M9", 170.0, 181.0], ["M9", 180.0, 169.0], ["M9", 180.0, 175.0], ["M9", 180.0, 181.0],
  ["M9", 220.0, 19.0], ["M9", 220.0, 25.0], ["M9", 220.0, 31.0], ["M9", 230.0, 19.0], ["M9", 230.0, 25.0], ["M9", 230.0, 31.0],
  ["M9", 220.0, 69.0], ["M9", 220.0, 75.0], ["M9", 220.0, 81.0], ["M9", 230.0, 69.0], ["M9", 230.0, 75.0], ["M9", 230.0, 81.0],
  ["M9", 220.0, 119.0], ["M9", 220.0, 125.0], ["M9", 220.0, 131.0], ["M9", 230.0, 119.0], ["M9", 230.0, 125.0], ["M9", 230.0, 131.0],
  ["M9", 220.0, 169.0], ["M9", 220.0, 175.0], ["M9", 220.0, 181.0], ["M9", 230.0, 169.0], ["M9", 230.0, 175.0], ["M9", 230.0, 181.0],
  ["M9", 270.0, 19.0], ["M9", 270.0, 25.0], ["M9", 270.0, 31.0], ["M9", 280.0, 19.0], ["M9", 280.0, 25.0], ["M9", 280.0, 31.0],
  ["M9", 270.0, 69.0], ["M9", 270.0, 75.0], ["M9", 270.0, 81.0], ["M9", 280.0, 69.0], ["M9", 280.0, 75.0], ["M9", 280.0, 81.0],
  ["M9", 270.0, 119.0], ["M9", 270.0, 125.0], ["M9", 270.0, 131.0], ["M9", 280.0, 119.0], ["M9", 280.0, 125.0], ["M9", 280.0, 131.0],
  ["M9", 270.0, 169.0], ["M9", 270.0, 175.0], ["M9", 270.0, 181.0], ["M9", 280.0, 169.0], ["M9", 280.0, 175.0], ["M9", 280.0, 181.0],
  ["M9", 320.0, 19.0], ["M9", 320.0, 25.0], ["M9", 320.0, 31.0], ["M9", 330.0, 19.0], ["M9", 330.0, 25.0], ["M9", 330.0, 31.0],
  ["M9", 320.0, 69.0], ["M9", 320.0, 75.0], ["M9", 320.0, 81.0], ["M9", 330.0, 69.0], ["M9", 330.0, 75.0], ["M9", 330.0, 81.0],
  ["M9", 320.0, 119.0], ["M9", 320.0, 125.0], ["M9", 320.0, 131.0], ["M9", 330.0, 119.0], ["M9", 330.0, 125.0], ["M9", 330.0, 131.0],
  ["M9", 320.0, 169.0], ["M9", 320.0, 175.0], ["M9", 320.0, 181.0], ["M9", 330.0, 169.0], ["M9", 330.0, 175.0], ["M9", 330.0, 181.0],
  ["M9", 370.0, 19.0], ["M9", 370.0, 25.0], ["M9", 370.0, 31.0], ["M9", 380.0, 19.0], ["M9", 380.0, 25.0], ["M9", 380.0, 31.0],
  ["M9", 370.0, 69.0], ["M9", 370.0, 75.0], ["M9", 370.0, 81.0], ["M9", 380.0, 69.0], ["M9", 380.0, 75.0], ["M9", 380.0, 81.0],
  ["M9", 370.0, 119.0], ["M9", 370.0, 125.0], ["M9", 370.0, 131.0], ["M9", 380.0, 119.0], ["M9", 380.0, 125.0], ["M9", 380.0, 131.0],
  ["M9", 370.0, 169.0], ["M9", 370.0, 175.0], ["M9", 370.0, 181.0], ["M9", 380.0, 169.0], ["M9", 380.0, 175.0], ["M9", 380.0, 181.0],
  ["M9", 420.0, 19.0], ["M9", 420.0, 25.0], ["M9", 420.0, 31.0], ["M9", 430.0, 19.0], ["M9", 430.0, 25.0], ["M9", 430.0, 31.0],
  ["M9", 420.0, 69.0], ["M9", 420.0, 75.0], ["M9", 420.0, 81.0], ["M9", 430.0, 69.0], ["M9", 430.0, 75.0], ["M9", 430.0, 81.0],
  ["M9", 420.0, 119.0], ["M9", 420.0, 125.0], ["M9", 420.0, 131.0], ["M9", 430.0, 119.0], ["M9", 430.0, 125.0], ["M9", 430.0, 131.0],
  ["M9", 420.0, 169.0], ["M9", 420.0, 175.0], ["M9", 420.0, 181.0], ["M9", 430.0, 169.0], ["M9", 430.0, 175.0], ["M9", 430.0, 181.0],
  ["M9", 470.0, 19.0], ["M9", 470.0, 25.0], ["M9", 470.0, 31.0], ["M9", 480.0, 19.0], ["M9", 480.0, 25.0], ["M9", 480.0, 31.0],
  ["M9", 470.0, 69.0], ["M9", 470.0, 75.0], ["M9", 470.0, 81.0], ["M9", 480.0, 69.0], ["M9", 480.0, 75.0], ["M9", 480.0, 81.0],
  ["M9", 470.0, 119.0], ["M9", 470.0, 125.0], ["M9", 470.0, 131.0], ["M9", 480.0, 119.0], ["M9", 480.0, 125.0], ["M9", 480.0, 131.0],
  ["M9", 470.0, 169.0], ["M9", 470.0, 175.0], ["M9", 470.0, 181.0], ["M9", 480.0, 169.0], ["M9", 480.0, 175.0], ["M9", 480.0, 181.0],
  ["M9", 520.0, 19.0], ["M9", 520.0, 25.0], ["M9", 520.0, 31.0], ["M9", 530.0, 19.0], ["M9", 530.0, 25.0], ["M9", 530.0, 31.0],
  ["M9", 520.0, 69.0], ["M9", 520.0, 75.0], ["M9", 520.0, 81.0], ["M9", 530.0, 69.0], ["M9", 530.0, 75.0], ["M9", 530.0, 81.0],
  ["M9", 520.0, 119.0], ["M9", 520.0, 125.0], ["M9", 520.0, 131.0], ["M9", 530.0, 119.0], ["M9", 530.0, 125.0], ["M9", 530.0, 131.0],
  ["M9", 520.0, 169.0], ["M9", 520.0, 175.0], ["M9", 520.0, 181.0], ["M9", 530.0, 169.0], ["M9", 530.0, 175.0], ["M9", 530.0, 181.0],
  ["M9", 570.0, 19.0], ["M9", 570.0, 25.0], ["M9", 570.0, 31.0],
  ["M9", 570.0, 69.0], ["M9", 570.0, 75.0], ["M9", 570.0, 81.0],
  ["M9", 570.0, 119.0], ["M9", 570.0, 125.0], ["M9", 570.0, 131.0],
  ["M9", 570.0, 169.0], ["M9", 570.0, 175.0], ["M9", 570.0, 181.0],
]
sources.VSS = [
  ["M9", 45.0, 44.0], ["M9", 45.0, 50.0], ["M9", 45.0, 56.0], ["M9", 55.0, 44.0], ["M9", 55.0, 50.0], ["M9", 55.0, 56.0],
  ["M9", 45.0, 94.0], ["M9", 45.0, 100.0], ["M9", 45.0, 106.0], ["M9", 55.0, 94.0], ["M9", 55.0, 100.0], ["M9", 55.0, 106.0],
  ["M9", 45.0, 144.0], ["M9", 45.0, 150.0], ["M9", 45.0, 156.0], ["M9", 55.0, 144.0], ["M9", 55.0, 150.0], ["M9", 55.0, 156.0],
  ["M9", 45.0, 194.0], ["M9", 45.0, 200.0], ["M9", 45.0, 206.0], ["M9", 55.0, 194.0], ["M9", 55.0, 200.0], ["M9", 55.0, 206.0],
  ["M9", 95.0, 44.0], ["M9", 95.0, 50.0], ["M9", 95.0, 56.0], ["M9", 105.0, 44.0], ["M9", 105.0, 50.0], ["M9", 105.0, 56.0],
  ["M9", 95.0, 94.0], ["M9", 95.0, 100.0], ["M9", 95.0, 106.0], ["M9", 105.0, 94.0], ["M9", 105.0, 100.0], ["M9", 105.0, 106.0],
  ["M9", 95.0, 144.0], ["M9", 95.0, 150.0], ["M9", 95.0, 156.0], ["M9", 105.0, 144.0], ["M9", 105.0, 150.0], ["M9", 105.0, 156.0],
  ["M9", 95.0, 194.0], ["M9", 95.0, 200.0], ["M9", 95.0, 206.0], ["M9", 105.0, 194.0], ["M9", 105.0, 200.0], ["M9", 105.0, 206.0],
  ["M9", 145.0, 44.0], ["M9", 145.0, 50.0], ["M9", 145.0, 56.0], ["M9", 155.0, 44.0], ["M9", 155.0, 50.0], ["M9", 155.0, 56.0],
  ["M9", 145.0, 94.0], ["M9", 145.0, 100.0], ["M9", 145.0, 106.0], ["M9", 155.0, 94.0], ["M9", 155.0, 100.0], ["M9", 155.0, 106.0],
  ["M9", 145.0, 144.0], ["M9", 145.0, 150.0], ["M9", 145.0, 156.0], ["M9", 155.0, 144.0], ["M9", 155.0, 150.0], ["M9", 155.0, 156.0],
  ["M9", 145.0, 194.0], ["M9", 145.0, 200.0], ["M9", 145.0, 206.0], ["M9", 155.0, 194.0], ["M9", 155.0, 200.0], ["M9", 155.0, 206.0],
  ["M9", 195.0, 44.0], ["M9", 195.0, 50.0], ["M9", 195.0, 56.0], ["M9", 205.0, 44.0], ["M9", 205.0, 50.0], ["M9", 205.0, 56.0],
  ["M9", 195.0, 94.0], ["M9", 195.0, 100.0], ["M9", 195.0, 106.0], ["M9", 205.0, 94.0], ["M9", 205.0, 100.0], ["M9", 205.0, 106.0],
  ["M9", 195.0, 144.0], ["M9", 195.0, 150.0], ["M9", 195.0, 156.0], ["M9", 205.0, 144.0], ["M9", 205.0, 150.0], ["M9", 205.0, 156.0],
  ["M9", 195.0, 194.0], ["M9", 195.0, 200.0], ["M9", 195.0, 206.0], ["M9", 205.0, 194.0], ["M9", 205.0, 200.0], ["M9", 205.0, 206.0],
  ["M9", 245.0, 44.0], ["M9", 245.0, 50.0], ["M9", 245.0, 56.0], ["M9", 255.0, 44.0], ["M9", 255.0, 50.0], ["M9", 255.0, 56.0],
  ["M9", 245.0, 94.0], ["M9", 245.0, 100.0], ["M9", 245.0, 106.0], ["M9", 255.0, 94.0], ["M9", 255.0, 100.0], ["M9", 255.0, 106.0],
  ["M9", 245.0, 144.0], ["M9", 245.0, 150.0], ["M9", 245.0, 156.0], ["M9", 255.0, 144.0], ["M9", 255.0, 150.0], ["M9", 255.0, 156.0],
  ["M9", 245.0, 194.0], ["M9", 245.0, 200.0], ["M9", 245.0, 206.0], ["M9", 255.0, 194.0], ["M9", 255.0, 200.0], ["M9", 255.0, 206.0],
  ["M9", 295.0, 44.0], ["M9", 295.0, 50.0], ["M9", 295.0, 56.0], ["M9", 305.0, 44.0], ["M9", 305.0, 50.0], ["M9", 305.0, 56.0],
  ["M9", 295.0, 94.0], ["M9", 295.0, 100.0], ["M9", 295.0, 106.0], ["M9", 305.0, 94.0], ["M9", 305.0, 100.0], ["M9", 305.0, 106.0],
  ["M9", 295.0, 144.0], ["M9", 295.0, 150.0], ["M9", 295.0, 156.0], ["M9", 305.0, 144.0], ["M9", 305.0, 150.0], ["M9", 305.0, 156.0],
  ["M9", 295.0, 194.0], ["M9", 295.0, 200.0], ["M9", 295.0, 206.0], ["M9", 305.0, 194.0], ["M9", 305.0, 200.0], ["M9", 305.0, 206.0],
  ["M9", 345.0, 44.0], ["M9", 345.0, 50.0], ["M9", 345.0, 56.0], ["M9", 355.0, 44.0], ["M9", 355.0, 50.0], ["M9", 355.0, 56.0],
  ["M9", 345.0, 94.0], ["M9", 345.0, 100.0], ["M9", 345.0, 106.0], ["M9", 355.0, 94.0], ["M9", 355.0, 100.0], ["M9", 355.0, 106.0],
  ["M9", 345.0, 144.0], ["M9", 345.0, 150.0], ["M9", 345.0, 156.0], ["M9", 355.0, 144.0], ["M9", 355.0, 150.0], ["M9", 355.0, 156.0],
  ["M9", 345.0, 194.0], ["M9", 345.0, 200.0], ["M9", 345.0, 206.0], ["M9", 355.0, 194.0], ["M9", 355.0, 200.0], ["M9", 355.0, 206.0],
  ["M9", 395.0, 44.0], ["M9", 395.0, 50.0], ["M9", 395.0, 56.0], ["M9", 405.0, 44.0], ["M9", 405.0, 50.0], ["M9", 405.0, 56.0],
  ["M9", 395.0, 94.0], ["M9", 395.0, 100.0], ["M9", 395.0, 106.0], ["M9", 405.0, 94.0], ["M9", 405.0, 100.0], ["M9", 405.0, 106.0],
  ["M9", 395.0, 144.0], ["M9", 395.0, 150.0], ["M9", 395.0, 156.0], ["M9", 405.0, 144.0], ["M9", 405.0, 150.0], ["M9", 405.0, 156.0],
  ["M9", 395.0, 194.0], ["M9", 395.0, 200.0], ["M9", 395.0, 206.0], ["M9", 405.0, 194.0], ["M9", 405.0, 200.0], ["M9", 405.0, 206.0],
  ["M9", 445.0, 44.0], ["M9", 445.0, 50.0], ["M9", 445.0, 56.0], ["M9", 455.0, 44.0], ["M9", 455.0, 50.0], ["M9", 455.0, 56.0],
  ["M9", 445.0, 94.0], ["M9", 445.0, 100.0], ["M9", 445.0, 106.0], ["M9", 455.0, 94.0], ["M9", 455.0, 100.0], ["M9", 455.0, 106.0],
  ["M9", 445.0, 144.0], ["M9", 445.0, 150.0], ["M9", 445.0, 156.0], ["M9", 455.0, 144.0], ["M9", 455.0, 150.0], ["M9", 455.0, 156.0],
  ["M9", 445.0, 194.0], ["M9", 445.0, 200.0], ["M9", 445.0, 206.0], ["M9", 455.0, 194.0], ["M9", 455.0, 200.0], ["M9", 455.0, 206.0],
  ["M9", 495.0, 44.0], ["M9", 495.0, 50.0], ["M9", 495.0, 56.0], ["M9", 505.0, 44.0], ["M9", 505.0, 50.0], ["M9", 505.0, 56.0],
  ["M9", 495.0, 94.0], ["M9", 495.0, 100.0], ["M9", 495.0, 106.0], ["M9", 505.0, 94.0], ["M9", 505.0, 100.0], ["M9", 505.0, 106.0],
  ["M9", 495.0, 144.0], ["M9", 495.0, 150.0], ["M9", 495.0, 156.0], ["M9", 505.0, 144.0], ["M9", 505.0, 150.0], ["M9", 505.0, 156.0],
  ["M9", 495.0, 194.0], ["M9", 495.0, 200.0], ["M9", 495.0, 206.0], ["M9", 505.0, 194.0], ["M9", 505.0, 200.0], ["M9", 505.0, 206.0],
  ["M9", 545.0, 44.0], ["M9", 545.0, 50.0], ["M9", 545.0, 56.0], ["M9", 555.0, 44.0], ["M9", 555.0, 50.0], ["M9", 555.0, 56.0],
  ["M9", 545.0, 94.0], ["M9", 545.0, 100.0], ["M9", 545.0, 106.0], ["M9", 555.0, 94.0], ["M9", 555.0, 100.0], ["M9", 555.0, 106.0],
  ["M9", 545.0, 144.0], ["M9", 545.0, 150.0], ["M9", 545.0, 156.0], ["M9", 555.0, 144.0], ["M9", 555.0, 150.0], ["M9", 555.0, 156.0],
  ["M9", 545.0, 194.0], ["M9", 545.0, 200.0], ["M9", 545.0, 206.0], ["M9", 555.0, 194.0], ["M9", 555.0, 200.0], ["M9", 555.0, 206.0],
]
