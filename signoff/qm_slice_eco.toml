include = "signoff/qm_slice.limits.toml"
design = "designs/qm_slice_eco.json"

[files]
synth = "build/qm_slice_eco/synth.v"
def = "build/qm_slice_eco/final.def"
gds = "build/qm_slice_eco/final.gds"

# register files draw the specification's estimates for IR analysis
[power]
mode = "func"
macro_mw.fakeregfile_128x64 = 1.5
macro_mw.fakeregfile_64x64 = 1.0

[[mode]]
name = "func"
sdc = ["constraints/qm_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qm_slice_shift.sdc"]

# port budgets from the spine stations, derived in Slice outline and port budgets
[[timing.port]]
name = "enq_ready"
modes = ["func"]
input_ns = [0.0, 0.250]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "deq_req_ready"
modes = ["func"]
input_ns = [0.0, 0.250]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.600]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.600]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.250]
output_ns = [0.0, 0.250]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# the register files: a kit macro with a typical view only, and the project's own model with the kit's pins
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
names = ["reg_req_wdata[20]", "reg_req_wdata[21]", "reg_req_wdata[22]", "reg_req_wdata[23]", "reg_req_wdata[24]", "reg_req_wdata[25]", "reg_req_wdata[26]", "reg_req_wdata[27]", "reg_req_wdata[28]", "reg_req_wdata[29]", "reg_req_wdata[30]", "reg_req_wdata[31]"]
reason = "the widest slice register, a port's delay threshold, holds 20 bits; the upper write-data bits are not stored anywhere"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after a first placement"

# The late change touches slice_enqueue alone, so every other module but the top, which cannot be kept,
# is simulated without mutants, and so are the wrappers inside them. Their mutants were judged in the
# frozen design's sign-off.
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

# The change is a script on the frozen routed slice (make eco-layout), so the frozen slice is the start.
# Its ports, pin shapes, pin order on the spine edge and outline stay, since the top places the slice from
# its frozen abstract. Only the new cells are placed, so every frozen cell keeps its site, and the clock tree
# keeps its cells and places. Logic, netlist and base layers change with the new compare and its cells.
[frozen]
start = "build/qm_slice/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_enqueue.color_forward$_DFF_P_"]
reason = "the register that the change adds, the color compare of a forwarded run made a cycle ahead, is a new sink of the clock tree"

# the change fits in the free sites kept beside the merge logic, about 50 cells, and moves no frozen cell
[[goal]]
figure = "cells_added"
max = 50

[[goal]]
figure = "cells_moved"
max = 0
