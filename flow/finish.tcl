source flow/settings.tcl
set ::clock_tree_built 1
source flow/setup.tcl
set_propagated_clock [all_clocks]

# final views
# The database and DEF are written before extraction, which drops the router's patches.
write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $::env(FLOW_OUT).v

# gds
# The kit's cell layouts replace the abstracts of the DEF. The sram macros have none, so their cells
# stay empty. The release's date stands in for the time of writing.
exec klayout -zz -r flow/gds_merge.py -rd tech=$layout_tech \
    -rd lefs=[join [concat [list $tech_lef] $cell_lefs [lmap macro $macro_cells {string cat $platform/lef/ $macro .lef}]]] \
    -rd cells=[join $cell_gds] -rd layout=$::env(FLOW_OUT).def -rd top=$design_top -rd allow_empty=$gds_allow_empty \
    -rd date=$::env(FLOW_GDS_DATE) -rd out=$::env(FLOW_OUT).gds >@ stdout 2>@ stderr

# timing on extracted parasitics
set_extraction_rules_file $extraction_rules
extract_parasitics -for_timing
report_checks -corner $setup_corner -path_delay max -format full_clock_expanded
report_checks -corner $hold_corner -path_delay min -format full_clock_expanded
foreach corner [list $setup_corner $hold_corner] {
    set scene [sta::find_scene $corner]
    puts [format "extracted at %s: setup worst slack %.1f ps, total %.1f ps; hold worst slack %.1f ps" $corner \
        [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
        [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
        [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
}
report_clock_latency
report_design_area
