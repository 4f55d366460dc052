# slice constraints that give no library cell a derate of its own
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
