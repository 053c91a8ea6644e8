source flow/settings.tcl
source flow/setup.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# clock structure kept
# The stagger steps and the root muxes are built from named cells whose delay is the point. Timing-driven
# placement and repair would otherwise take the delay cells out as needless buffers.
set_dont_touch [get_cells [list $stagger_pattern u_root_* $fabric_root_pattern]]

# global placement
global_placement -timing_driven -density $place_density

# scan groups, clock roots and chains
source flow/scan.tcl

# port buffers
# buffer_ports passes by inputs under case analysis, scan_en among them, so every input that still
# meets logic gets its buffer by insert_buffer. All port buffers are kept from later repairs, whose
# setup moves would otherwise take some of them out again.
buffer_ports -buffer_cell $port_buffer_cell
set port_buffers {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in [concat $functional_clock_ports $scan_clock_port]} {
        continue
    }
    set cells [lmap iterm [$net getITerms] {$iterm getInst}]
    if {[llength $cells] == 0} {
        continue
    }
    if {[llength [lsearch -all -inline -not -glob [lmap cell $cells {[$cell getMaster] getName}] BUF*]] > 0} {
        if {[$bterm getIoType] ne "INPUT"} {
            error "output [$bterm getName] is driven without a buffer"
        }
        insert_buffer -net [get_nets [$net getName]] -buffer_cell $port_buffer_cell -buffer_name port_buffer \
            -net_name port_buffer
        set cells [lmap iterm [$net getITerms] {$iterm getInst}]
    }
    lappend port_buffers {*}[lmap cell $cells {$cell getName}]
}
set_dont_touch [get_cells $port_buffers]

# electrical repair
# scan_en reaches every flop but is held at 0 by case analysis, which would leave its net unbuffered.
# Its case is lifted for the repair so that it gets a buffer tree, with margin for the routed wires.
estimate_parasitics -placement
unset_case_analysis [get_ports $scan_enable_port]
repair_design -slew_margin $slew_margin
set_case_analysis 0 [get_ports $scan_enable_port]

# detailed placement
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# timing
report_checks -corner $setup_corner -path_delay max -format full_clock_expanded -fields {slew cap fanout}
report_checks -corner $hold_corner -path_delay min -format full_clock_expanded
set scene [sta::find_scene $setup_corner]
puts [format "setup at %s: worst slack %.1f ps, total negative slack %.1f ps" $setup_corner \
    [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}]]
report_worst_slack -min -digits 1
report_design_area

# routing estimate
global_route -allow_congestion -verbose -congestion_report_file $::env(FLOW_OUT).congestion.rpt

# gate checks
check_power_grid -net VDD
check_power_grid -net VSS
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops

write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
