set out $::env(SYNTH_OUT)
set_thread_count $::env(SYNTH_THREADS)

# libraries, slow corner, macros last
# Registers come from the first vt alone, so that the scan swap and the clock tree see one flavour.
set vt_list $::env(SYNTH_VT)
set dont_use $::env(SYNTH_DONT_USE)
foreach vt [lrange $vt_list 1 end] {
    set tag [string map {SLVT SL LVT L RVT R} $vt]
    foreach cell {DFF* SDF* DHL* DLL*} {
        lappend dont_use ${cell}_ASAP7_75t_$tag
    }
}
read_liberty -dont_use $dont_use {*}$::env(LIBERTY_FILES)

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}

# design
set parameters {}
foreach setting $::env(SYNTH_PARAMETERS) {
    lappend parameters -parameter $setting
}
read_rtl -top $::env(SYNTH_TOP) {*}$parameters {*}$::env(SYNTH_SOURCES)

set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set first [string map {SLVT SL LVT L RVT R} [lindex $vt_list 0]]
set_tie_cells -high [list TIEHIx1_ASAP7_75t_$first H] -low [list TIELOx1_ASAP7_75t_$first L]

read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SYNTH_SDC)

# the wrappers' own cells (clock gates, clock muxes, delay lines, sram macros) stay as written
set_dont_touch [get_cells -hierarchical -filter "is_hierarchical == 0 && ref_name != register"]

synthesize -stages $out/stages

# reports
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 > $out/paths.rpt
report_estimate > $out/estimate.rpt

set counts {}
foreach cell [get_cells *] {
    set name [get_property $cell ref_name]
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> tag]} {
        dict incr counts $tag
    } else {
        dict incr counts other
    }
}
set total 0
foreach value [dict values $counts] {
    incr total $value
}
set report [open $out/vt.rpt w]
foreach {tag label} {L LVT R RVT SL SLVT other macro} {
    set count [expr {[dict exists $counts $tag] ? [dict get $counts $tag] : 0}]
    puts $report [format "%-6s %7d %6.2f%%" $label $count [expr {100.0 * $count / $total}]]
}
close $report

write_netlist $out/$::env(SYNTH_TOP).v
