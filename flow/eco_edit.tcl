source flow/settings.tcl
set ::clock_tree_built 1
source flow/setup.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# the logic difference
# The patch adds the new gates, moves the changed registers' data pins to them and removes the gates
# that fed nothing else. Every cell of the start database keeps its place.
remove_fillers
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] 1
}
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
}
set start_pins {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL"} {
        dict set start_pins [$net getName] [net_pins $net]
    }
}
source $::env(ECO_PATCH)
global_connect

set added {}
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} {
        lappend added $inst
    }
}
set removed [expr {[dict size $start_cells] + [llength $added] - [llength [$block getInsts]]}]
puts "eco edit: [llength $added] cells added, $removed removed"

# first places
# Each added cell starts halfway between the drivers of its inputs and the loads of its output, with
# added neighbours taken from the previous pass, so that a chain of added cells settles along the
# path from its sources to its register. Other loads of a reused net do not pull.
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set core [$block getCoreArea]
foreach inst $added {
    $inst setLocation [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]
}
for {set pass 0} {$pass < 8} {incr pass} {
    foreach inst $added {
        set inputs {}
        set outputs {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            foreach other [$net getITerms] {
                if {[$other getInst] eq $inst} {
                    continue
                }
                if {[$iterm isOutputSignal] && [$other isInputSignal]} {
                    lappend outputs [centre [$other getInst]]
                } elseif {[$iterm isInputSignal] && [$other isOutputSignal]} {
                    lappend inputs [centre [$other getInst]]
                }
            }
            foreach bterm [$net getBTerms] {
                set box [$bterm getBBox]
                set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
                if {[$iterm isOutputSignal]} {
                    lappend outputs $point
                } else {
                    lappend inputs $point
                }
            }
        }
        set sides {}
        foreach points [list $inputs $outputs] {
            if {[llength $points] > 0} {
                set x 0
                set y 0
                foreach point $points {
                    incr x [lindex $point 0]
                    incr y [lindex $point 1]
                }
                lappend sides [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
            }
        }
        if {[llength $sides] > 0} {
            set x 0
            set y 0
            foreach point $sides {
                incr x [lindex $point 0]
                incr y [lindex $point 1]
            }
            $inst setLocation [expr {$x / [llength $sides]}] [expr {$y / [llength $sides]}]
        }
        $inst setPlacementStatus PLACED
    }
}

# legalize the added cells only
set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# nets to route again: every net whose pins changed
set touched [open $::env(FLOW_OUT).nets w]
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
        continue
    }
    set name [$net getName]
    if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [net_pins $net]} {
        puts $touched $name
    }
}
close $touched

estimate_parasitics -placement
report_checks -corner $setup_corner -path_delay max -through [get_pins -of_objects [get_cells $::env(ECO_PREFIX)*]] -format full_clock_expanded
report_checks -corner $hold_corner -path_delay min -through [get_pins -of_objects [get_cells $::env(ECO_PREFIX)*]] -format full_clock_expanded

write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $::env(FLOW_OUT).v
