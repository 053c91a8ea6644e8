set_units -time ps -capacitance fF
set_case_analysis 1 [get_ports scan_en]
create_clock -name scan_clk -period 5000 [get_ports scan_clk]
# every group root passes scan_clk with no stagger step before it
foreach group {0 1 2 3} {
    create_generated_clock -name shift_g$group -source [get_ports scan_clk] -divide_by 1 [get_pins u_root_$group.u_mux/Y]
}
