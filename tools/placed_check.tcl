foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
foreach lib $::env(LIBERTY_FILES) {
    read_liberty $lib
}

read_db $::env(FLOW_IN)
read_sdc $::env(FLOW_SDC)

# unconstrained endpoints
# The timer also lists the first stage of each reset synchronizer, which only a set_max_delay bounds.
# An endpoint counts as constrained when it has a setup slack from a clock check or such a bound.
set listing $::env(FLOW_REPORT).unconstrained
check_setup -verbose -unconstrained_endpoints > $listing
set unconstrained {}
set file [open $listing]
foreach line [split [read $file] \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set endpoint [get_pins -quiet $name]
    if {$endpoint eq ""} {
        set endpoint [get_ports $name]
    }
    set slack [get_property $endpoint slack_max]
    if {$slack eq "INF" || $slack > 1e29} {
        lappend unconstrained $name
    }
}
close $file
if {[llength $unconstrained]} {
    check_run -note [list unconstrained fail "[llength $unconstrained] endpoints have no clock check and no bound, first [lindex $unconstrained 0]"]
} else {
    check_run -note [list unconstrained pass "every endpoint is timed or bounded"]
}

# macros
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]
set illegal {}
foreach inst $macros {
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
    if {!$inside || !$on_grid || ![$inst isPlaced]} {
        lappend illegal [$inst getName]
        continue
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other eq $inst} continue
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend illegal [$inst getName]
            break
        }
    }
}
if {[llength $illegal]} {
    check_run -note [list macros fail "[llength $illegal] of [llength $macros] macros are outside the core, off grid, unplaced or overlapping, first [lindex $illegal 0]"]
} else {
    check_run -note [list macros pass "[llength $macros] macros placed legally"]
}

# supply pins
set open_supplies {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $open_supplies]} {
    check_run -note [list supplies fail "[llength $open_supplies] supply pins are on no net, first [lindex $open_supplies 0]"]
} else {
    check_run -note [list supplies pass "every supply pin is on a net"]
}

check_run -last {placement power_grid clocked}
