set period 909
set input_budget 250
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_input_delay {*}$outside -max $input_budget [get_ports enq_valid]
