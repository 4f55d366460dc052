# Indigobird-QM top level, 1.2 GHz grade: the specification's limits
# the grade keeps the released block's outline, pins, bumps and layers; core_clk and cfg_clk move, port delays stay in ps
kind = "block"
kit = "asap7"
cells = 60000                  # ceiling: twice the planned 30,000 cells of the top level
related_clocks = [["core_clk", "cfg_clk"]]

[timing]

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.833              # 1.2 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 1.666              # 600 MHz, divided by two from core_clk
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = "enq_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "occ_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "deq_req_*"
modes = ["func"]
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.350]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "deq_rsp_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.800]
output_ns = [0.0, 0.800]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[limits]
ir_drop_pct = 2.0              # the top grid's share of the 3% static drop per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_enqueues_per_cycle"     # 4 x 1.2 GHz = 4.8 Gpps, line rate for 3.2 Tb/s at 64-byte packets
min = 4.0

[[goal]]
figure = "bench_dequeues_per_cycle"
min = 4.0

[[goal]]
figure = "bench_dequeue_latency_cycles" # request to response at the boundary, no contention
max = 9

[[goal]]
figure = "die_area_um2"        # the released block outline: 581.472 x 212.760 um
max = 123714.0
