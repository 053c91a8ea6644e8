source flow/settings.tcl
source flow/setup.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# outline
# The core is sized from the netlist as it will stand after the scan swap, so each plain flop counts
# with the area of its scan twin.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(DFF[A-Z]*x\d+)(_ASAP7_75t_[A-Z]+)$} [$master getName] -> base flavour]
        && [dict exists $scan_twins $base]} {
        set master [$db findMaster [dict get $scan_twins $base]$flavour]
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_target [expr {($cell_area + $macro_area) / $target_utilization}]
set factor [expr {($die_aspect + 1.0) * $core_margin}]
set height [expr {($factor + sqrt($factor ** 2 - $die_aspect * (4.0 * $core_margin ** 2 - $core_target))) / $die_aspect}]
set rows [expr {int(ceil(($height - 2.0 * $core_margin) / $row_height))}]
set height [expr {$rows * $row_height + 2.0 * $core_margin}]
set width [expr {$die_aspect * $height}]
set sized_width $width
if {[llength $frozen_outline] == 2} {
    lassign $frozen_outline width height
}
puts [format "cells %.1f um2, macros %.1f um2, die %.3f x %.3f um" $cell_area $macro_area $width $height]

initialize_floorplan -site $site -die_area [list 0 0 $width $height] \
    -core_area [list $core_margin $core_margin [expr {$width - $core_margin}] [expr {$height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

source flow/macros.tcl

# taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

source flow/pdn.tcl
source flow/pins.tcl
source flow/scan_swap.tcl

# pass-through stage columns
# Stage 1 is found as the registers of the pass-through whose data comes straight from nd_in, stage 2
# as the rest. Each stage is fenced into a column at its own edge, sized for the stage's cells.
proc driving_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inputs {}
        foreach pin [[$driver getInst] getITerms] {
            if {[$pin isInputSignal]} {
                lappend inputs $pin
            }
        }
        if {[llength $inputs] != 1 || [[[$driver getInst] getMaster] isSequential]} {
            return ""
        }
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}

set stages {1 {} 2 {}}
foreach inst [$block getInsts] {
    if {![string match $passthru_pattern [$inst getName]] || ![[$inst getMaster] isSequential]} {
        continue
    }
    set stage [expr {[string match {nd_in*} [driving_port [$inst findITerm D]]] ? 1 : 2}]
    dict lappend stages $stage $inst
}
set core [$block getCoreArea]
foreach stage {1 2} {
    set members [dict get $stages $stage]
    if {[llength $members] != $bus_width} {
        error "pass-through stage $stage has [llength $members] registers, not $bus_width"
    }
    set area 0.0
    foreach inst $members {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
    set column [expr {int(ceil($area / ([$core dy] * $stage_column_density) / ($site_width * $dbu))) * $site_width * $dbu}]
    if {$stage == 1} {
        set box [list [$core xMin] [$core yMin] [expr {[$core xMin] + round($column)}] [$core yMax]]
    } else {
        set box [list [expr {[$core xMax] - round($column)}] [$core yMin] [$core xMax] [$core yMax]]
    }
    set region [odb::dbRegion_create $block passthru_stage_$stage]
    odb::dbBox_create $region {*}$box
    $region setRegionType EXCLUSIVE
    set group [odb::dbGroup_create $region passthru_stage_$stage]
    foreach inst $members {
        $group addInst $inst
    }
    puts [format "pass-through stage %d: %d registers in a column %.2f um wide" $stage [llength $members] \
        [expr {$column / $dbu}]]
}

# floorplan utilization
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [$master getWidth] * [$master getHeight]}]
}
set utilization [expr {$used / ([$core dx] * double([$core dy]))}]
puts [format "floorplan utilization %.2f%%" [expr {100.0 * $utilization}]]
# a netlist in the frozen outline fills it as it does, and the log gives the die it alone would take
if {[llength $frozen_outline] == 2} {
    puts [format "outline frozen at %.3f x %.3f um; the netlist alone would size it %.3f um wide" $width $height $sized_width]
} elseif {abs($utilization - $target_utilization) > $utilization_tolerance} {
    error [format "floorplan utilization %.2f%% is off the %.0f%% target" [expr {100.0 * $utilization}] \
        [expr {100.0 * $target_utilization}]]
}

write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
