# Indigobird-QM slice, 1.2 GHz grade: the specification's limits for the hardened partition
# the grade keeps the released slice's outline, pins and layers; only core_clk moves
kind = "block"
kit = "asap7"
cells = 72000                  # ceiling: twice the planned 36,000 cells of one slice

[timing]

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.833              # 1.2 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.027]

[limits]
ir_drop_pct = 1.0              # the slice's share of the 3% static drop per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[goal]]
figure = "macro_area_um2"      # nine macros: 4 x 128x64 and 5 x 64x64
min = 2293.9

[[goal]]
figure = "die_area_um2"        # the released outline: 132.624 x 82.890 um
max = 10993.3
