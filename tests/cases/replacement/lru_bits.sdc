create_clock -name clk -period 909 [get_ports clk]

# the set indexes come from registers in the bank and the walk unit, the victim drives the way enables
set_input_delay 300 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 300 -clock clk [all_outputs]
