# library cell derates of the slice, as the slice's own constraints give its register files
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */DFFHQNx1_ASAP7_75t_R]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */DFFHQNx1_ASAP7_75t_R]
