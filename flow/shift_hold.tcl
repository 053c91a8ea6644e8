source flow/settings.tcl
set ::clock_tree_built 1
source flow/setup.tcl
set_propagated_clock [all_clocks]

# hold in shift
# Each scan hop runs from a QN to the next flop's SI in the same group, also between the fabric and
# core flops of group 0, and func never times it because scan_en is held at 0 there. These paths are
# repaired here with the shift constraints at both corners. The trim setting does not matter to them,
# since both ends of a hop pass the same stagger steps.
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_checks -corner $hold_corner -path_delay min -format full_clock_expanded
foreach corner [list $setup_corner $hold_corner] {
    set scene [sta::find_scene $corner]
    puts [format "shift at %s: setup worst slack %.1f ps; hold worst slack %.1f ps" $corner \
        [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
}

write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
