set_units -time ps -capacitance fF

# shift mode: every group root and the fabric root select their scan clock
set_case_analysis 1 [get_ports scan_en]

# stagger trim
# scan_trim is static and set by the chip from its process monitor. It is held at the setting for the
# corner being timed (0 at the slow corner, 1 at the typical one, 3 at the fast one) so that each step
# stays near 250 ps.
set trim_setting 0
if {[info exists ::env(SIGNOFF_ROLE)]} {
    set trim_setting [dict get {slow 0 typical 1 fast 3} $::env(SIGNOFF_ROLE)]
}
# low trim bit at the corner's setting
set_case_analysis [expr {$trim_setting & 1}] [get_ports {scan_trim[0]}]
# high trim bit at the corner's setting
set_case_analysis [expr {$trim_setting >> 1}] [get_ports {scan_trim[1]}]

# scan clock from the test pin
create_clock -name scan_clk -period 5000 [get_ports scan_clk]

# group clocks
# Each group root mux passes scan_clk after g stagger steps. The group clock is generated at the mux
# output so that paths between groups can be told apart; its latency includes the delay line. The
# fabric root takes group 0's scan clock.
create_generated_clock -name shift_g0 -source [get_ports scan_clk] -divide_by 1 [get_pins {u_root_0.u_mux/Y u_fabric_root.u_mux/Y}]
# second group, one step after the first
create_generated_clock -name shift_g1 -source [get_ports scan_clk] -divide_by 1 [get_pins u_root_1.u_mux/Y]
# third group, two steps after the first
create_generated_clock -name shift_g2 -source [get_ports scan_clk] -divide_by 1 [get_pins u_root_2.u_mux/Y]
# fourth group, three steps after the first
create_generated_clock -name shift_g3 -source [get_ports scan_clk] -divide_by 1 [get_pins u_root_3.u_mux/Y]

foreach clock {scan_clk shift_g0 shift_g1 shift_g2 shift_g3} {
    set_clock_uncertainty -setup 150 [get_clocks $clock]
    set_clock_uncertainty -hold 8 [get_clocks $clock]
}

# drivers and loads
# The input drivers are left out of the block's timing model, which would add the clock port's driver
# to every arc. Sign-off and the flow keep them.
if {![info exists ::model_without_drivers]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [get_ports {scan_out* tp*_req_ready tp*_rsp_valid tp*_rsp_ray* tp*_rsp_pa* tp*_rsp_status* nd_out*}]
set_load 8 [get_ports {axi_arvalid axi_arid* axi_araddr* axi_rready flt_valid flt_data* ahb_hreadyout ahb_hresp ahb_hrdata*}]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the three sram views are typical only, so their own delays take 10%
set typical_only [get_lib_cells {*/fakeram7_128x64 */fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

# ports
# The tester changes every input 1.5 ns to 3 ns after its scan_clk edge, so that each group's
# staggered edge, up to 750 ps plus its tree later, finds the data stable, and strobes every output
# 1 ns before the next edge. In shift the functional inputs reach only D pins that scan_en deselects
# and SRAM pins whose enable is held off, and the resets are held inactive, so this window needs no
# exception. The window counts from the mean clock arrival of the group whose registers take or send
# the port's data: each port is timed against that group's clock with a reference pin at the group's
# mean arrival, which also gives the port's paths the credit of the clock path that they share with
# the reference. Where a port reaches several groups, the earliest group in stagger order counts, as
# the window is read against the registers nearest the tester's edge; the port's paths into the later
# groups stay timed against the same reference, setup and hold, and see the data up to three stagger
# steps (about 0.75 ns) earlier in their own cycle, inside the window's 1.5 ns of hold room and 2 ns of
# setup room.
set shifted_inputs [get_ports {scan_in* rst_n hresetn tp*_req_valid tp*_req_va* tp*_req_ray* tp*_req_ctx* tp*_rsp_ready nd_in* axi_arready axi_rvalid axi_rid* axi_rdata* axi_rresp* flt_ready ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set shifted_outputs [get_ports {scan_out* tp*_req_ready tp*_rsp_valid tp*_rsp_ray* tp*_rsp_pa* tp*_rsp_status* nd_out* axi_arvalid axi_arid* axi_araddr* axi_rready flt_valid flt_data* ahb_hreadyout ahb_hresp ahb_hrdata*}]
source /opt/signoff/sdc.tcl

# Groups in stagger order: each group's edge follows the one before it by a stagger step at every
# trim setting.
set group_order {shift_g0 shift_g1 shift_g2 shift_g3}
set group_references [dict create scan_clk [list -clock scan_clk]]
foreach clock $group_order {
    dict set group_references $clock [at_mean_arrival $clock]
}

# the earliest group in stagger order whose clock reaches the registers that own the pins, or scan_clk
# where no group clock reaches them
proc earliest_group {pins} {
    global group_order
    set groups {}
    foreach pin $pins {
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq ""} {
            continue
        }
        foreach input [get_pins -quiet -of_objects $cell -filter "direction==input"] {
            foreach clock [get_property -quiet $input clocks] {
                dict set groups [get_name $clock] 1
            }
        }
    }
    foreach clock $group_order {
        if {[dict exists $groups $clock]} {
            return $clock
        }
    }
    return scan_clk
}

# the port patterns overlap (tp*_req_va* also names tp*_req_valid), so each port is taken once
proc each_once {ports} {
    set named {}
    foreach port $ports {
        dict set named [get_name $port] $port
    }
    return [dict values $named]
}

foreach port [each_once $shifted_inputs] {
    set reference [dict get $group_references [earliest_group [get_fanout -from $port -endpoints_only -flat]]]
    set_input_delay {*}$reference -max 3000 $port
    set_input_delay {*}$reference -min 1500 $port
}
foreach port [each_once $shifted_outputs] {
    set reference [dict get $group_references [earliest_group [get_fanin -to $port -startpoints_only -flat]]]
    set_output_delay {*}$reference -max 1000 $port
    set_output_delay {*}$reference -min 0 $port
}

# paths between groups
# No chain crosses groups, so a path from one group's registers to another group's clock ends on a D
# pin that scan_en deselects or on an SRAM input whose enable is held off. Their hold is not checked,
# since the stagger would need about 650 ps of padding on each; their setup stays timed. The
# exceptions start at the launching registers' clock pins, not at the group clock, so that the ports
# timed against a group clock keep their hold checks into every group.
foreach launch $group_order {
    set launching [all_registers -clock $launch -clock_pins]
    foreach capture $group_order {
        if {$launch eq $capture} continue
        # hold between two staggered groups, reason above
        set_false_path -hold -from $launching -to [get_clocks $capture]
    }
}
