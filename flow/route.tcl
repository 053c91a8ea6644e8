source flow/settings.tcl
set ::clock_tree_built 1
source flow/setup.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

proc report_slack {stage} {
    foreach corner [list $::setup_corner $::hold_corner] {
        set scene [sta::find_scene $corner]
        puts [format "%s at %s: setup worst slack %.1f ps, total %.1f ps; hold worst slack %.1f ps" $stage $corner \
            [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
            [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
            [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
    }
}

# global route
# A route that overflows stops here, with the congestion report kept for the map.
global_route -congestion_report_file $::env(FLOW_OUT).congestion.rpt -verbose
estimate_parasitics -global_routing
report_slack "global route"

# repair on global routes
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
unset_case_analysis [get_ports $scan_enable_port]
repair_design -slew_margin $slew_margin
set_case_analysis 0 [get_ports $scan_enable_port]
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $::env(FLOW_OUT).congestion.rpt
estimate_parasitics -global_routing
report_checks -corner $setup_corner -path_delay max -format full_clock_expanded
report_checks -corner $hold_corner -path_delay min -format full_clock_expanded
report_slack "repaired global route"

# antennas
if {[check_antennas] > 0} {
    repair_antennas -jumper_only
}

# detailed route
detailed_route -output_drc $::env(FLOW_OUT).drc.rpt -droute_time_limit $route_time_limit -verbose 1

# fill
filler_placement $fill_cells
global_connect
check_placement

write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
