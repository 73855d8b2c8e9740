# compare_enable_bad.sdc: clock of the slow enable case
create_clock -name clk -period 941.176 [get_ports clk]
set_input_delay 0 -clock clk [get_ports d]
