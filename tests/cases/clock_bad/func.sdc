set_units -time ps -capacitance fF
create_clock -name clk -period 909 [get_ports clk]
set_case_analysis 0 [get_ports scan_en]
