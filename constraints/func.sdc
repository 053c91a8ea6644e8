set_units -time ps -capacitance fF

# core clock
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27.3 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# fabric clock
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# functional mode: every group root and the fabric root select their functional clock
set_case_analysis 0 [get_ports scan_en]

# stagger trim
# scan_trim is static and set by the chip from its process monitor: 0 at the slow corner, 1 at the
# typical one and 3 at the fast one.
set trim_setting 0
if {[info exists ::env(SIGNOFF_ROLE)]} {
    set trim_setting [dict get {slow 0 typical 1 fast 3} $::env(SIGNOFF_ROLE)]
}
# low trim bit at the corner's setting
set_case_analysis [expr {$trim_setting & 1}] [get_ports {scan_trim[0]}]
# high trim bit at the corner's setting
set_case_analysis [expr {$trim_setting >> 1}] [get_ports {scan_trim[1]}]

# interfaces
set traversal_inputs [get_ports {tp*_req_valid tp*_req_va* tp*_req_ray* tp*_req_ctx* tp*_rsp_ready}]
set traversal_outputs [get_ports {tp*_req_ready tp*_rsp_valid tp*_rsp_ray* tp*_rsp_pa* tp*_rsp_status*}]
set bus_inputs [get_ports nd_in*]
set bus_outputs [get_ports nd_out*]
set south_inputs [get_ports {axi_arready axi_rvalid axi_rid* axi_rdata* axi_rresp* flt_ready}]
set south_outputs [get_ports {axi_arvalid axi_arid* axi_araddr* axi_rready flt_valid flt_data*}]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]

# drivers and loads
# The input drivers are left out of the block's timing model, which would add the clock port's driver
# to every arc. Sign-off and the flow keep them.
if {![info exists ::model_without_drivers]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [concat $traversal_outputs $bus_outputs [get_ports scan_out*]]
set_load 8 [concat $south_outputs $ahb_outputs]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the three sram views are typical only, so their own delays take 10%
set typical_only [get_lib_cells {*/fakeram7_128x64 */fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

source /opt/signoff/sdc.tcl

# traversal ports, north edge
set core_reference [at_mean_arrival clk]
set_input_delay {*}$core_reference -max 360 $traversal_inputs
set_input_delay {*}$core_reference -min 0 $traversal_inputs
set_output_delay {*}$core_reference -max 360 $traversal_outputs
set_output_delay {*}$core_reference -min 0 $traversal_outputs

# pass-through bus, west in and east out
set_input_delay {*}$core_reference -max 410 $bus_inputs
set_input_delay {*}$core_reference -min 0 $bus_inputs
set_output_delay {*}$core_reference -max 410 $bus_outputs
set_output_delay {*}$core_reference -min 0 $bus_outputs

# axi4 read and fault record, south edge
set_input_delay {*}$core_reference -max 500 $south_inputs
set_input_delay {*}$core_reference -min 0 $south_inputs
set_output_delay {*}$core_reference -max 500 $south_outputs
set_output_delay {*}$core_reference -min 0 $south_outputs

# ahb-lite, south edge
set fabric_reference [at_mean_arrival hclk]
set_input_delay {*}$fabric_reference -max 1250 $ahb_inputs
set_input_delay {*}$fabric_reference -min 0 $ahb_inputs
set_output_delay {*}$fabric_reference -max 1250 $ahb_outputs
set_output_delay {*}$fabric_reference -min 0 $ahb_outputs

# resets
# rst_n and hresetn are asynchronous and reach only the first stage of their synchronizers. Each is
# bounded to one period of the clock that samples it, and has no hold check.
set_max_delay -ignore_clock_latency 909 -from [get_ports rst_n]
# core reset, no hold check on an asynchronous input
set_false_path -hold -from [get_ports rst_n]
# fabric reset, bounded to one hclk period
set_max_delay -ignore_clock_latency 2500 -from [get_ports hresetn]
# fabric reset, no hold check on an asynchronous input
set_false_path -hold -from [get_ports hresetn]

# clk and hclk crossings
# Every path between the two clocks is a request or acknowledge into a two-flop synchronizer, or data
# held steady until the synchronized request is seen. Each direction is bounded to one core period so
# that held data settles well before it is sampled, and hold is not checked between unrelated clocks.
set_max_delay -ignore_clock_latency 909 -from [get_clocks clk] -to [get_clocks hclk]
# fabric to core, bounded like the other direction
set_max_delay -ignore_clock_latency 909 -from [get_clocks hclk] -to [get_clocks clk]
# core to fabric, no hold check between unrelated clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# fabric to core, no hold check between unrelated clocks
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# scan ports
# In this mode scan_en deselects every scan input and scan_out carries nothing. The scan ports are
# bounded to one core period so that chain ends stay near their pins, without hold checks.
set_max_delay -ignore_clock_latency 909 -from [get_ports scan_in*]
# scan inputs are deselected in this mode
set_false_path -hold -from [get_ports scan_in*]
# scan outputs carry nothing in this mode
set_max_delay -ignore_clock_latency 909 -to [get_ports scan_out*]
# scan outputs carry nothing in this mode
set_false_path -hold -to [get_ports scan_out*]
