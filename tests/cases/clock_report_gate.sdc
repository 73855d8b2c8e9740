# ----------------------------------------------------------------
# clock_report_gate.sdc: propagated clock of clock_report_gate.v
# ----------------------------------------------------------------

create_clock -name clk -period 941.176 [get_ports clk]
set_propagated_clock [all_clocks]
