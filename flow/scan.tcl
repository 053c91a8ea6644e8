set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set tile_width [expr {[$core dx] / $scan_tile_columns}]
set tile_height [expr {[$core dy] / $scan_tile_rows}]

# group roots
# A root is the cell of u_root_<g> (or of the fabric root) that selects a functional clock. Synthesis
# may share a root's select inverter with other loads, so the name alone does not tell.
set root_nets {}
set fabric_net "NULL"
foreach inst [$block getInsts] {
    set name [$inst getName]
    set root_group ""
    regexp $group_root_regexp $name -> root_group
    set fabric [string match $fabric_root_pattern $name]
    if {$root_group eq "" && !$fabric} {
        continue
    }
    set clocked 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            foreach bterm [[$iterm getNet] getBTerms] {
                if {[$bterm getName] in $functional_clock_ports} {
                    set clocked 1
                }
            }
        }
    }
    if {!$clocked} {
        continue
    }
    set output [[lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
    if {$fabric} {
        set fabric_net $output
    } else {
        dict set root_nets $root_group $output
    }
}
if {[dict size $root_nets] != $scan_group_count || $fabric_net eq "NULL"} {
    error "expected $scan_group_count group roots and a fabric root, found [dict keys $root_nets]"
}

# stagger steps and group roots gathered
# Each stagger step must add the same delay, wire included, so the delay lines and the group root
# muxes are moved to the centre of their placed positions and left to detailed placement, which puts
# them side by side.
set gathered {}
foreach inst [$block getInsts] {
    if {[string match $stagger_pattern [$inst getName]] || [regexp $group_root_regexp [$inst getName]]} {
        lappend gathered $inst
    }
}
set sum_x 0
set sum_y 0
foreach inst $gathered {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
}
foreach inst $gathered {
    $inst setLocation [expr {$sum_x / [llength $gathered]}] [expr {$sum_y / [llength $gathered]}]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc tile_group {x y} {
    global core tile_width tile_height
    set column [expr {($x - [$core xMin]) / $tile_width}]
    set row [expr {($y - [$core yMin]) / $tile_height}]
    return [expr {$column % 2 + 2 * ($row % 2)}]
}

proc is_scan_flop {inst} {
    return [expr {[[$inst getMaster] isSequential] && [$inst findITerm SI] ne "NULL"}]
}

proc is_clock_gate {inst} {
    return [expr {[$inst findITerm GCLK] ne "NULL"}]
}

# clusters on the roots
# A cluster is a clock gate with its flops, or one ungated flop. Clusters on the fabric root stay there
# and count in group 0.
set clusters {}
set fabric_flops {}
foreach {net fabric} [list [dict get $root_nets 0] 0 $fabric_net 1] {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_scan_flop $inst]} {
            set flops [list $inst]
            set gate ""
        } elseif {[is_clock_gate $inst]} {
            set gate $inst
            set flops {}
            foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
                if {[$load isInputSignal] && [is_scan_flop [$load getInst]]} {
                    lappend flops [$load getInst]
                } elseif {[$load isInputSignal]} {
                    error "clock gate [$inst getName] drives [[$load getInst] getName], which is not a scan flop"
                }
            }
        } else {
            continue
        }
        if {$fabric} {
            lappend fabric_flops {*}$flops
        } else {
            lappend clusters [list $gate $flops]
        }
    }
}

# groups by tile
# Each gated cluster is split by the tiles of its flops. A part of fewer than clone_least_flops flops
# stays with the largest part, and every other part gets a copy of the gate.
set units {}
set clones 0
foreach cluster $clusters {
    lassign $cluster gate flops
    set parts {}
    foreach flop $flops {
        dict lappend parts [tile_group {*}[centre $flop]] $flop
    }
    set order [lsort -decreasing -command {apply {{a b} {expr {[llength [lindex $a 1]] - [llength [lindex $b 1]]}}}} \
        [lmap {group members} $parts {list $group $members}]]
    lassign [lindex $order 0] main_group main_flops
    foreach part [lrange $order 1 end] {
        lassign $part group members
        if {$gate eq "" || [llength $members] >= $clone_least_flops} {
            continue
        }
        lappend main_flops {*}$members
        dict unset parts $group
    }
    dict set parts $main_group $main_flops
    foreach {group members} $parts {
        set unit_gate $gate
        if {$gate ne "" && $group != $main_group} {
            set name "[$gate getName]_group$group"
            set unit_gate [odb::dbInst_create $block [$gate getMaster] $name]
            set clock [odb::dbNet_create $block "${name}_clock"]
            foreach pin {ENA SE} {
                [$unit_gate findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            [$unit_gate findITerm GCLK] connect $clock
            set sum_x 0
            set sum_y 0
            foreach flop $members {
                lassign [centre $flop] x y
                incr sum_x $x
                incr sum_y $y
                set clock_pin [$flop findITerm CLK]
                $clock_pin disconnect
                $clock_pin connect $clock
            }
            $unit_gate setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
            $unit_gate setPlacementStatus PLACED
            incr clones
        }
        lappend units [list $unit_gate $members $group]
    }
}
global_connect

# group balance
# Whole clusters move from the largest group to the smallest, the one nearest a tile of the smallest
# group first, until the largest holds at most scan_group_ratio times the smallest.
proc tile_distance {x y group} {
    global core tile_width tile_height
    set column [expr {($x - [$core xMin]) / $tile_width}]
    set row [expr {($y - [$core yMin]) / $tile_height}]
    set best inf
    foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
            set c [expr {$column + $dx}]
            set r [expr {$row + $dy}]
            if {$c % 2 + 2 * ($r % 2) != $group} {
                continue
            }
            set lx [expr {[$core xMin] + $c * $tile_width}]
            set ly [expr {[$core yMin] + $r * $tile_height}]
            set gap_x [expr {max(0, $lx - $x, $x - $lx - $tile_width)}]
            set gap_y [expr {max(0, $ly - $y, $y - $ly - $tile_height)}]
            set best [expr {min($best, hypot($gap_x, $gap_y))}]
        }
    }
    return $best
}

set counts [dict create 0 [llength $fabric_flops] 1 0 2 0 3 0]
foreach unit $units {
    dict incr counts [lindex $unit 2] [llength [lindex $unit 1]]
}
puts "groups by tile: [dict values $counts]"
set moved 0
while 1 {
    set order [lsort -integer -stride 2 -index 1 $counts]
    lassign [lrange $order 0 1] smallest low
    lassign [lrange $order end-1 end] largest high
    if {$high <= $scan_group_ratio * $low} {
        break
    }
    set best -1
    set best_distance inf
    set index 0
    foreach unit $units {
        lassign $unit gate flops group
        set size [llength $flops]
        if {$group == $largest && 2 * $size <= $high - $low} {
            lassign [centre [expr {$gate eq "" ? [lindex $flops 0] : $gate}]] x y
            set distance [tile_distance $x $y $smallest]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
        }
        incr index
    }
    if {$best < 0} {
        error "no cluster can move from group $largest ($high flops) to group $smallest ($low flops)"
    }
    set size [llength [lindex $units $best 1]]
    lset units $best 2 $smallest
    dict incr counts $largest [expr {-$size}]
    dict incr counts $smallest $size
    incr moved
}
puts "groups after $moved moves: [dict values $counts]"

# clocks onto the group roots
foreach unit $units {
    lassign $unit gate flops group
    set net [dict get $root_nets $group]
    foreach inst [expr {$gate eq "" ? $flops : [list $gate]}] {
        set clock_pin [$inst findITerm CLK]
        if {[$clock_pin getNet] ne $net} {
            $clock_pin disconnect
            $clock_pin connect $net
        }
    }
}

# chains
# Each group's flops are cut by height into chains_per_group bands of equal count, and each band is
# stitched as a serpentine over strips of about scan_strip_flops flops. A chain that would end on the
# first stage of a synchronizer ends on the flop before it instead, since that stage can be metastable.
set members {0 {} 1 {} 2 {} 3 {}}
foreach flop $fabric_flops {
    dict lappend members 0 [list $flop {*}[centre $flop]]
}
foreach unit $units {
    lassign $unit gate flops group
    foreach flop $flops {
        dict lappend members $group [list $flop {*}[centre $flop]]
    }
}

# The tie cells and buffers that held scan_out low in the netlist are taken out once nothing reads them.
proc remove_unloaded {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        return
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
    }
    set inputs {}
    foreach iterm [$net getITerms] {
        set driver [$iterm getInst]
        foreach pin [$driver getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                lappend inputs [$pin getNet]
            }
        }
        odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] {
        remove_unloaded $input
    }
}

set map [open $::env(FLOW_OUT).scan_groups.txt w]
puts $map "# instance group chain position"
set lengths {}
for {set group 0} {$group < $scan_group_count} {incr group} {
    set flops [lsort -integer -index 2 [dict get $members $group]]
    set total [llength $flops]
    set start 0
    for {set band 0} {$band < $chains_per_group} {incr band} {
        set chain [expr {$group * $chains_per_group + $band}]
        set count [expr {$total / $chains_per_group + ($band < $total % $chains_per_group)}]
        set band_flops [lrange $flops $start [expr {$start + $count - 1}]]
        incr start $count
        set strips [expr {max(1, round(double($count) / $scan_strip_flops))}]
        set order {}
        for {set strip 0} {$strip < $strips} {incr strip} {
            set first [expr {$strip * $count / $strips}]
            set last [expr {($strip + 1) * $count / $strips - 1}]
            set direction [expr {$strip % 2 ? "-decreasing" : "-increasing"}]
            lappend order {*}[lsort -integer $direction -index 1 [lrange $band_flops $first $last]]
        }
        set order [lmap item $order {lindex $item 0}]
        for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
            if {![string match $sync_first_stage_pattern [[lindex $order $index] getName]]} {
                break
            }
        }
        if {$index < 0} {
            error "chain $chain holds only synchronizer first stages"
        }
        set last_flop [lindex $order $index]
        lset order $index [lindex $order end]
        lset order end $last_flop

        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set position 0
        foreach flop $order {
            set scan_pin [$flop findITerm SI]
            $scan_pin disconnect
            $scan_pin connect $net
            set net [[$flop findITerm QN] getNet]
            puts $map "[$flop getName] $group $chain $position"
            incr position
        }
        set port [$block findBTerm "scan_out\[$chain\]"]
        set old [$port getNet]
        $port disconnect
        $port connect $net
        remove_unloaded $old
        lappend lengths [llength $order]
    }
}
close $map

# scan report
set flop_total [tcl::mathop::+ {*}[dict values $counts]]
set report [open $::env(FLOW_OUT).scan_report.txt w]
puts $report "group flops share chains"
for {set group 0} {$group < $scan_group_count} {incr group} {
    puts $report [format "%d %d %.2f%% %s" $group [dict get $counts $group] \
        [expr {100.0 * [dict get $counts $group] / $flop_total}] \
        [lrange $lengths [expr {$group * $chains_per_group}] [expr {($group + 1) * $chains_per_group - 1}]]]
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts $report [format "fabric flops %d in group 0; clock gates copied %d; clusters moved %d" \
    [llength $fabric_flops] $clones $moved]
puts $report [format "chains %d to %d flops, ratio %.3f; groups ratio %.3f" $shortest $longest \
    [expr {double($longest) / $shortest}] \
    [expr {double([tcl::mathfunc::max {*}[dict values $counts]]) / [tcl::mathfunc::min {*}[dict values $counts]]}]]
close $report
puts "scan: [llength $lengths] chains of $shortest to $longest flops, $clones clock gates copied, $moved clusters moved"
if {$longest > $chain_ratio_limit * $shortest} {
    error "chains of $shortest to $longest flops are more than $chain_ratio_limit apart"
}
