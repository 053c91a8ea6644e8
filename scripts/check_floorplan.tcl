source flow/settings.tcl
if {[info exists ::env(CHECK_SETTINGS)]} {
    source $::env(CHECK_SETTINGS)
}

# targets
set utilization_goal 0.52
set utilization_band 0.01
set aspect_goal 2.0
set edge_clearance 15.0
set pin_layers {north {M5 M7} south {M5 M7} west {M4 M6} east {M4 M6}}
set layer_over_macros M6
set bus_bits 544
set top_signal_layer M7
set chain_count 24
set chain_ratio 1.05
set group_share {24.0 26.0}
set group_spread 0.8
set macro_total 11

# layout
source scripts/read_layout.tcl

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_lx [expr {[$die xMin] / $dbu}]
set die_ly [expr {[$die yMin] / $dbu}]
set die_ux [expr {[$die xMax] / $dbu}]
set die_uy [expr {[$die yMax] / $dbu}]
set failures 0

proc verdict {state name detail} {
    global failures
    puts [format "%-4s %-22s %s" $state $name $detail]
    if {$state eq "FAIL"} {
        incr failures
    }
}

proc judge {ok name detail} {
    verdict [expr {$ok ? "PASS" : "FAIL"}] $name $detail
}

proc microns {value} {
    global dbu
    return [expr {$value / $dbu}]
}

proc layer_index {name} {
    return [[[[ord::get_db] getTech] findLayer $name] getRoutingLevel]
}

# stage of the layout
set cells 0
set placed 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        incr cells
        if {[$inst getPlacementStatus] ne "UNPLACED" && [$inst getPlacementStatus] ne "NONE"} {
            incr placed
        }
    }
}
set is_placed [expr {$cells > 0 && $placed == $cells}]
puts "[expr {$is_placed ? {placed design} : {floorplan}}] [file tail $layout]: $placed of $cells cells placed"

# outline
set aspect [expr {($die_ux - $die_lx) / ($die_uy - $die_ly)}]
judge [expr {abs($aspect - $aspect_goal) <= 0.001}] die_aspect \
    [format "%.3f x %.3f um, aspect %.4f, target %.1f" [expr {$die_ux - $die_lx}] [expr {$die_uy - $die_ly}] $aspect $aspect_goal]

set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
}
set utilization [expr {$used / ([$core dx] * double([$core dy]))}]
set detail [format "%.2f%% of the core, target %.0f%% within %.0f points" [expr {100.0 * $utilization}] \
    [expr {100.0 * $utilization_goal}] [expr {100.0 * $utilization_band}]]
if {[llength $frozen_outline] == 2} {
    lassign $frozen_outline frozen_width frozen_height
    judge [expr {abs($die_ux - $die_lx - $frozen_width) < 0.005 && abs($die_uy - $die_ly - $frozen_height) < 0.005}] outline \
        [format "%.3f x %.3f um, frozen at %.3f x %.3f um" [expr {$die_ux - $die_lx}] [expr {$die_uy - $die_ly}] \
        $frozen_width $frozen_height]
    verdict NA utilization [format "%.2f%% of the core; the outline is frozen, so the target was judged at RTL freeze" \
        [expr {100.0 * $utilization}]]
} elseif {$is_placed} {
    verdict NA utilization "$detail; judged on the floorplan, before placement adds cells"
} else {
    judge [expr {abs($utilization - $utilization_goal) <= $utilization_band}] utilization $detail
}

# macros
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
judge [expr {[llength $macros] == $macro_total}] macro_count "[llength $macros] macros, $macro_total expected"

proc pin_side {inst} {
    set box [$inst getBBox]
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [$iterm getBBox]
        set sum [expr {$sum + ([$pin xMin] + [$pin xMax]) / 2.0}]
        incr count
    }
    set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
    return [expr {$sum / $count < $centre ? "west" : "east"}]
}

foreach inst $macros {
    set box [$inst getBBox]
    set west [expr {[microns [$box xMin]] - $die_lx}]
    set east [expr {$die_ux - [microns [$box xMax]]}]
    judge [expr {$west >= $edge_clearance && $east >= $edge_clearance}] macro_keepout \
        [format "%s %.2f um from the west edge, %.2f from the east, %.1f required" [$inst getName] $west $east $edge_clearance]
}

set banks {}
foreach inst $macros {
    if {[[$inst getMaster] getName] eq "fakeram7_128x64"
        && [regexp {bank\D*(\d+).*way\D*(\d+)} [$inst getName] -> bank way]} {
        dict set banks $bank $way $inst
    }
}
judge [expr {[dict size $banks] == 4}] bank_pairs "banks found: [lsort [dict keys $banks]]"
set last_centre -1.0
foreach bank [lsort -integer [dict keys $banks]] {
    if {![dict exists $banks $bank 0] || ![dict exists $banks $bank 1]} {
        judge 0 bank_orientation "bank $bank lacks a way"
        continue
    }
    set way0 [dict get $banks $bank 0]
    set way1 [dict get $banks $bank 1]
    set box0 [$way0 getBBox]
    set box1 [$way1 getBBox]
    set facing [expr {[$box0 xMax] < [$box1 xMin] && [pin_side $way0] eq "east" && [pin_side $way1] eq "west"}]
    judge $facing bank_orientation [format "bank %d: way 0 %s with pins %s, way 1 %s with pins %s, channel %.2f um" \
        $bank [$way0 getOrient] [pin_side $way0] [$way1 getOrient] [pin_side $way1] \
        [microns [expr {[$box1 xMin] - [$box0 xMax]}]]]
    set centre [microns [expr {([$box0 xMin] + [$box1 xMax]) / 2.0}]]
    set middle [expr {[$box0 yMin] > [$core yMin] + 0.25 * [$core dy] && [$box0 yMax] < [$core yMax] - 0.1 * [$core dy]}]
    judge [expr {$centre > $last_centre && $middle}] bank_row \
        [format "bank %d centred at x %.1f um, y %.1f to %.1f um" $bank $centre [microns [$box0 yMin]] [microns [$box0 yMax]]]
    set last_centre $centre
}

set south {}
foreach inst $macros {
    if {[[$inst getMaster] getName] in {fakeram_256x64 fakeregfile_64x64}} {
        lappend south $inst
    }
}
foreach inst $south {
    set box [$inst getBBox]
    set on_edge [expr {[$box yMin] - [$core yMin] <= 0.1 * $dbu}]
    set centre [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]]
    set near_middle [expr {abs($centre - ($die_lx + $die_ux) / 2.0) <= 0.2 * ($die_ux - $die_lx)}]
    judge [expr {$on_edge && $near_middle}] south_macros \
        [format "%s at x %.1f um, %.2f um above the core edge" [$inst getName] $centre [microns [expr {[$box yMin] - [$core yMin]}]]]
}
set caches [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
    [lmap inst $south {expr {[[$inst getMaster] getName] eq "fakeram_256x64" ? $inst : [continue]}}]]
if {[llength $caches] == 2} {
    judge [expr {[pin_side [lindex $caches 0]] eq "east" && [pin_side [lindex $caches 1]] eq "west"}] walk_cache_orientation \
        "pins of the west macro face [pin_side [lindex $caches 0]], of the east macro [pin_side [lindex $caches 1]]"
} else {
    judge 0 walk_cache_orientation "[llength $caches] walk-cache macros"
}

# pins
proc edge_of {bterm} {
    global die dbu
    set edges {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$box xMin] <= [$die xMin]} {
                set side west
            } elseif {[$box xMax] >= [$die xMax]} {
                set side east
            } elseif {[$box yMin] <= [$die yMin]} {
                set side south
            } elseif {[$box yMax] >= [$die yMax]} {
                set side north
            } else {
                set side inside
            }
            lappend edges [list $side $layer [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        }
    }
    return $edges
}

set wrong {}
set unplaced {}
set pin_count 0
set nd {}
set quarter [expr {($die_ux - $die_lx) / 4.0}]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr pin_count
    set shapes [edge_of $bterm]
    if {[llength $shapes] != 1} {
        lappend unplaced $name
        continue
    }
    lassign [lindex $shapes 0] side layer x y
    if {[regexp {^tp(\d)_} $name -> port]} {
        set want north
        if {$x < $die_lx + $port * $quarter || $x > $die_lx + ($port + 1) * $quarter} {
            lappend wrong "$name outside port $port's quarter"
        }
    } elseif {[regexp {^nd_(in|out)\[(\d+)\]$} $name -> direction bit]} {
        set want [expr {$direction eq "in" ? "west" : "east"}]
        dict set nd $bit $direction [list $layer $y]
    } elseif {[regexp {^(axi_|flt_|ahb_|scan_|clk$|rst_n$|hclk$|hresetn$)} $name]} {
        set want south
    } else {
        lappend wrong "$name has no planned side"
        continue
    }
    if {$side ne $want || $layer ni [dict get $pin_layers $want]} {
        lappend wrong "$name on $side $layer, planned $want [join [dict get $pin_layers $want] /]"
    }
}
judge [expr {$unplaced eq {}}] pins_placed "[expr {$pin_count - [llength $unplaced]}] of $pin_count ports have one pin shape[expr {$unplaced eq {} ? {} : [format {; first missing %s} [lindex $unplaced 0]]}]"
judge [expr {$wrong eq {}}] pin_sides "[llength $wrong] ports off their side or layer[expr {$wrong eq {} ? {} : [format {; first: %s} [lindex $wrong 0]]}]"

set macro_spans {}
foreach inst $macros {
    set box [$inst getBBox]
    lappend macro_spans [list [microns [$box yMin]] [microns [$box yMax]]]
}
set mismatched {}
set off_m6 {}
set layer_counts {}
dict for {bit ends} $nd {
    if {![dict exists $ends in] || ![dict exists $ends out]} {
        lappend mismatched "bit $bit lacks an end"
        continue
    }
    lassign [dict get $ends in] layer y
    if {[dict get $ends in] ne [dict get $ends out]} {
        lappend mismatched "bit $bit: in [dict get $ends in], out [dict get $ends out]"
    }
    foreach span $macro_spans {
        if {$y >= [lindex $span 0] && $y <= [lindex $span 1] && $layer ne $layer_over_macros} {
            lappend off_m6 "bit $bit on $layer at y $y"
        }
    }
    dict incr layer_counts $layer
}
judge [expr {[dict size $nd] == $bus_bits && $mismatched eq {}}] bus_heights \
    "[dict size $nd] bits, [llength $mismatched] with ends at different heights or layers[expr {$mismatched eq {} ? {} : [format {; first: %s} [lindex $mismatched 0]]}]"
judge [expr {$off_m6 eq {}}] bus_over_macros \
    "[llength $off_m6] bits at a macro's height off $layer_over_macros; bits by layer: $layer_counts"

# flow settings
set signal_top [lindex [split $signal_layers -] 1]
set clock_top [lindex [split $clock_layers -] 1]
set top_ok [expr {[layer_index $signal_top] <= [layer_index $top_signal_layer]
    && [layer_index $clock_top] <= [layer_index $top_signal_layer]}]
judge $top_ok routing_layers "signal $signal_layers, clock $clock_layers, signal limit $top_signal_layer"
set settings_ok [expr {$target_utilization == $utilization_goal && $utilization_tolerance <= $utilization_band
    && $die_aspect == $aspect_goal && $edge_keepout >= $edge_clearance && $over_macro_layer eq $layer_over_macros
    && [lsort $north_layers] eq [lsort [dict get $pin_layers north]] && [lsort $south_layers] eq [lsort [dict get $pin_layers south]]
    && [lsort $side_layers] eq [lsort [dict get $pin_layers west]]}]
judge $settings_ok flow_settings [format "utilization %.2f within %.2f, aspect %.1f, keep-out %.1f um, pins %s %s %s" \
    $target_utilization $utilization_tolerance $die_aspect $edge_keepout $north_layers $south_layers $side_layers]

# power-only layers
set stray {}
foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            set layer [expr {[$box isVia] ? [[$box getBlockVia] getBottomLayer] : [$box getTechLayer]}]
            if {$layer ne "NULL" && [$layer getRoutingLevel] >= [layer_index M8] && !$supply} {
                lappend stray [$net getName]
            }
        }
    }
    set wire [$net getWire]
    if {!$supply && $wire ne "NULL"} {
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
            set layer [$decoder getLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] >= [layer_index M8]} {
                lappend stray [$net getName]
            }
        }
    }
}
judge [expr {$stray eq {}}] power_only_layers "[llength [lsort -unique $stray]] signal nets on M8 or M9"

# pass-through stage columns
proc follow {net direction} {
    while {$net ne "NULL"} {
        set next "NULL"
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {$direction eq "forward" && [$iterm isInputSignal]} {
                if {[$master isSequential]} {
                    return $inst
                }
                set outputs [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}]
                if {[llength $outputs] == 1} {
                    set next [[lindex $outputs 0] getNet]
                }
            } elseif {$direction eq "backward" && [$iterm isOutputSignal]} {
                if {[$master isSequential]} {
                    return $inst
                }
                set inputs [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
                if {[llength $inputs] == 1} {
                    set next [[lindex $inputs 0] getNet]
                }
            }
        }
        set net $next
    }
    return "NULL"
}

if {!$is_placed} {
    verdict NA stage_columns "cells are not placed yet"
} else {
    set west_limit [expr {$die_ux}]
    set east_limit [expr {$die_lx}]
    foreach inst $macros {
        set west_limit [expr {min($west_limit, [microns [[$inst getBBox] xMin]])}]
        set east_limit [expr {max($east_limit, [microns [[$inst getBBox] xMax]])}]
    }
    set strays {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[string match {nd_in*} $name]} {
            set flop [follow [$bterm getNet] forward]
            set ok [expr {$flop ne "NULL" && [microns [[$flop getBBox] xMax]] <= $west_limit}]
        } elseif {[string match {nd_out*} $name]} {
            set flop [follow [$bterm getNet] backward]
            set ok [expr {$flop ne "NULL" && [microns [[$flop getBBox] xMin]] >= $east_limit}]
        } else {
            continue
        }
        if {!$ok} {
            lappend strays $name
        }
    }
    judge [expr {$strays eq {}}] stage_columns \
        [format "%d bus registers outside their column (stage 1 west of x %.1f um, stage 2 east of x %.1f um)" \
            [llength $strays] $west_limit $east_limit]
}

# scan chains and groups
proc single_input {inst} {
    set inputs [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
    set outputs [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}]
    if {[llength $inputs] == 1 && [llength $outputs] == 1 && ![[$inst getMaster] isSequential]} {
        return [lindex $outputs 0]
    }
    return "NULL"
}

proc next_in_chain {net} {
    set pending [list $net]
    while {$pending ne {}} {
        set pending [lassign $pending net]
        foreach bterm [$net getBTerms] {
            if {[string match {scan_out*} [$bterm getName]]} {
                return [list end [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[[$iterm getMTerm] getName] eq "SI"} {
                return [list flop [$iterm getInst]]
            }
            set output [single_input [$iterm getInst]]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            }
        }
    }
    return [list open ""]
}

source scripts/clock_trace.tcl

proc clock_group {inst} {
    global group_root_regexp fabric_root_pattern
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return -1
        }
        set name [$driver getName]
        if {[regexp $group_root_regexp $name -> group] && [selects_clock $driver]} {
            return $group
        }
        if {[string match $fabric_root_pattern $name] && [selects_clock $driver]} {
            return 0
        }
        set gate_clock [$driver findITerm CLK]
        if {$gate_clock ne "NULL" && [$driver findITerm GCLK] ne "NULL"} {
            set net [$gate_clock getNet]
        } elseif {[single_input $driver] ne "NULL"} {
            set net [[lindex [lmap pin [$driver getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}] 0] getNet]
        } else {
            return -1
        }
    }
    return -1
}

set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && [$inst findITerm SI] ne "NULL"} {
        lappend flops $inst
    }
}
set stitched 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL" && [lindex [next_in_chain [$bterm getNet]] 0] eq "flop"} {
        incr stitched
    }
}
if {$flops eq {} || $stitched == 0} {
    verdict NA scan_chains "not yet stitched: no scan_in port reaches any of the [llength $flops] scan flops"
    verdict NA scan_groups "not yet stitched"
} else {
    set lengths {}
    set faults {}
    set chain_faults {}
    set members {}
    set spans {}
    set map_lines [list "# instance group chain position"]
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set bterm [$block findBTerm "scan_in\[$chain\]"]
        set step [list open ""]
        if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
            set step [next_in_chain [$bterm getNet]]
        }
        set groups {}
        set length 0
        set inst "NULL"
        while {[lindex $step 0] eq "flop" && $length <= [llength $flops]} {
            set inst [lindex $step 1]
            incr length
            set group [clock_group $inst]
            lappend map_lines "[$inst getName] $group $chain [expr {$length - 1}]"
            dict incr members $group
            dict set groups $group 1
            set x [[$inst getBBox] xMin]
            set y [[$inst getBBox] yMin]
            if {![dict exists $spans $group]} {
                dict set spans $group [list $x $y $x $y]
            }
            lassign [dict get $spans $group] lx ly ux uy
            dict set spans $group [list [expr {min($lx, $x)}] [expr {min($ly, $y)}] [expr {max($ux, $x)}] [expr {max($uy, $y)}]]
            set step [next_in_chain [[$inst findITerm QN] getNet]]
        }
        lappend lengths $length
        if {[lindex $step 0] ne "end" || [lindex $step 1] ne "scan_out\[$chain\]"} {
            lappend chain_faults "chain $chain ends at [lindex $step 0] [lindex $step 1]"
        } elseif {[string match $sync_first_stage_pattern [$inst getName]]} {
            lappend chain_faults "chain $chain ends on synchronizer stage [$inst getName]"
        }
        if {[dict size $groups] != 1 || [dict exists $groups -1]} {
            lappend faults "chain $chain spans groups [dict keys $groups]"
        }
    }
    # scan group map for the pattern generator
    if {[info exists ::env(CHECK_SCAN_MAP)]} {
        set stream [open $::env(CHECK_SCAN_MAP) w]
        puts $stream [join $map_lines \n]
        close $stream
    }
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    set total [tcl::mathfunc::max 1 [::tcl::mathop::+ {*}$lengths]]
    judge [expr {$shortest > 0 && $longest <= $chain_ratio * $shortest && $total == [llength $flops] && $chain_faults eq {}}] scan_chains \
        [format "%d chains of %d to %d flops, ratio %.3f (limit %.2f), %d of %d scan flops on a chain%s" $chain_count \
            $shortest $longest [expr {$shortest > 0 ? double($longest) / $shortest : 0}] $chain_ratio $total [llength $flops] \
            [expr {$chain_faults eq {} ? {} : "; [lindex $chain_faults 0]"}]]

    # Interleaving is judged by the spread of each group's flops over the core.
    foreach group {0 1 2 3} {
        if {![dict exists $spans $group]} {
            lappend faults "group $group is empty"
            continue
        }
        lassign [dict get $spans $group] lx ly ux uy
        if {$ux - $lx < $group_spread * [$core dx] || $uy - $ly < $group_spread * [$core dy]} {
            lappend faults [format "group %d spans only %.0f x %.0f um" $group [microns [expr {$ux - $lx}]] [microns [expr {$uy - $ly}]]]
        }
    }
    set shares {}
    set groups_ok [expr {$faults eq {}}]
    for {set group 0} {$group < 4} {incr group} {
        set share [expr {100.0 * ([dict exists $members $group] ? [dict get $members $group] : 0) / $total}]
        lappend shares [format %.2f%% $share]
        if {$share < [lindex $group_share 0] || $share > [lindex $group_share 1]} {
            set groups_ok 0
        }
    }
    judge $groups_ok scan_groups "groups 0 to 3 hold $shares of the flops ([join $group_share { to }]% each)[expr {$faults eq {} ? {} : [format {; %s} [lindex $faults 0]]}]"
}

puts "floorplan check: $failures failed"
if {$failures > 0} {
    exit 1
}
