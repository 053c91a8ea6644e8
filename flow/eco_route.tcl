source flow/settings.tcl
set ::clock_tree_built 1
source flow/setup.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set prefix $::env(ECO_PREFIX)

proc report_slack {stage} {
    foreach corner [list $::setup_corner $::hold_corner] {
        set scene [sta::find_scene $corner]
        puts [format "%s at %s: setup worst slack %.1f ps, total %.1f ps; hold worst slack %.1f ps" $stage $corner \
            [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
            [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
            [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
    }
}

proc destroy_wires {nets} {
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}

# routes of the edit
# The edited nets lose their wires and are routed again; every other wire stays.
set handle [open $::env(ECO_NETS)]
set names [split [string trim [read $handle]] "\n"]
close $handle
set edited {}
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco route: net $name is not in the database"
    }
    lappend edited $net
}
global_route -start_incremental
destroy_wires $edited
puts "eco route: [llength $edited] nets routed again"
global_route -end_incremental -congestion_report_file $::env(FLOW_OUT).congestion.rpt
if {[check_antennas] > 0} {
    repair_antennas -jumper_only
}
detailed_route -output_drc $::env(FLOW_OUT).drc.rpt -droute_time_limit $route_time_limit -verbose 1

# timing of the added logic
# The added gates come from a synthesis that never saw their wires, so they are sized and buffered
# on the extracted routes. Every start cell and every net that no added gate touches is held, so
# that the repair changes only the edit.
set_extraction_rules_file $extraction_rules
extract_parasitics -for_timing
report_slack "routed edit"
report_checks -corner $setup_corner -path_delay max -through [get_pins -of_objects [get_cells ${prefix}_*]] -format full_clock_expanded

set masters {}
set held {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    if {![string match ${prefix}_* [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
        continue
    }
    set touches 0
    foreach iterm [$net getITerms] {
        if {[string match ${prefix}_* [[$iterm getInst] getName]]} {
            set touches 1
            break
        }
    }
    if {!$touches} {
        $net setDoNotTouch 1
        lappend held $net
    }
}
set eco_setup_margin 15
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $hold_margin
foreach object $held {
    $object setDoNotTouch 0
}

# place the repaired cells among locked neighbours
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
puts "eco route: [llength $changed] cells added or resized by the repair"

set repaired {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [lsearch -exact $repaired $net] < 0} {
            lappend repaired $net
        }
    }
}
destroy_wires $repaired
puts "eco route: [llength $repaired] nets routed again after the repair"
global_route -end_incremental -congestion_report_file $::env(FLOW_OUT).congestion.rpt
detailed_route -output_drc $::env(FLOW_OUT).drc.rpt -droute_time_limit $route_time_limit -verbose 1

# antennas of the new routes
# A rerouted long net can break the rule again, so repair and route are repeated up to three times.
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
    repair_antennas
    detailed_route -output_drc $::env(FLOW_OUT).drc.rpt -droute_time_limit $route_time_limit -verbose 1
}

# fill
filler_placement $fill_cells
global_connect
check_placement

extract_parasitics -for_timing
report_slack "repaired edit"
report_checks -corner $setup_corner -path_delay max -through [get_pins -of_objects [get_cells ${prefix}_*]] -format full_clock_expanded
report_checks -corner $hold_corner -path_delay min -through [get_pins -of_objects [get_cells ${prefix}_*]] -format full_clock_expanded

write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
