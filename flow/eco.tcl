source flow/settings.tcl
set ::clock_tree_built 1
source flow/setup.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# slew and hold repair on the extracted routes
# The global-route estimate misses slews that only the detailed routes show, such as an 83 um net into
# an output buffer at 354 ps against 320, and hold at the fast corner can come out 15 ps below its
# global-route figure. Both are repaired here on extracted parasitics; the cells that the repair adds or
# resizes are placed among locked neighbours, and only the nets that touch them are routed again.
remove_fillers
set eco_slew_margin 5
set_extraction_rules_file $extraction_rules
extract_parasitics -for_timing
report_check_types -max_slew -max_capacitance -violators

set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# port buffers
# They are kept from repairs, which also kept the nets into them from slew repair. They are released
# for this repair alone, which resizes drivers and adds buffers but removes none.
set port_buffers {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getInst] isDoNotTouch] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            lappend port_buffers [$iterm getInst]
        }
    }
}
foreach inst $port_buffers {
    $inst setDoNotTouch 0
}

global_route -start_incremental
unset_case_analysis [get_ports $scan_enable_port]
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
set_case_analysis 0 [get_ports $scan_enable_port]
foreach inst $port_buffers {
    $inst setDoNotTouch 1
}
repair_timing -hold -hold_margin $hold_margin

# legalize the changed cells only
set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
puts "eco: [llength $changed] cells added or resized"

# routes of the touched nets
set rerouted {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![dict exists $rerouted [$net getName]]} {
            dict set rerouted [$net getName] 1
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
    }
}
puts "eco: [dict size $rerouted] nets routed again"
global_route -end_incremental
detailed_route -output_drc $::env(FLOW_OUT).drc.rpt -droute_time_limit $route_time_limit -verbose 1

# fill
filler_placement $fill_cells
global_connect
check_placement

# repaired slews
extract_parasitics -for_timing
report_check_types -max_slew -max_capacitance -violators

write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
