source flow/settings.tcl

# one corner a session, as sign-off times it
set corner $::env(CHECK_CORNER)
if {![dict exists $corner_tags $corner]} {
    error "unknown corner $corner; expected one of [dict keys $corner_tags]"
}
set ::env(SIGNOFF_ROLE) [dict get {ss slow ff fast} $corner]
define_corners $corner
source scripts/corner_libraries.tcl
read_corner_libraries $corner

# layout
source scripts/read_layout.tcl
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# parasitics
# A routed layout is extracted. A placed one gets estimates, and a netlist without placement is timed
# with its pin loads alone; the report says which.
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
set placed [expr {[llength [$block getInsts]] > 0}]
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        set placed 0
        break
    }
}
if {$routed} {
    source $platform/setRC.tcl
    set_extraction_rules_file $extraction_rules
    extract_parasitics -for_timing
    set parasitics extracted
} elseif {$placed} {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set parasitics "placement estimate"
} else {
    set parasitics "pin loads only"
}
puts "[file tail $layout] at $corner, $parasitics"

set failures 0
proc judge {ok name detail} {
    global failures
    puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} {
        incr failures
    }
}
