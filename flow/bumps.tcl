# feed points of the bump array on the M9 straps: a dict of net to a list of {x y} in um
proc bump_feed_points {block offset_x offset_y first_net} {
    global bump_pitch bump_footprint feed_point_step
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set core [$block getCoreArea]
    set die_x0 [expr {[$die xMin] / double($dbu)}]
    set die_y0 [expr {[$die yMin] / double($dbu)}]
    set die_x1 [expr {[$die xMax] / double($dbu)}]
    set die_y1 [expr {[$die yMax] / double($dbu)}]
    set other_net [dict get {VDD VSS VSS VDD} $first_net]
    set straps {VDD {} VSS {}}
    foreach net {VDD VSS} {
        foreach wire [[$block findNet $net] getSWires] {
            foreach box [$wire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                    dict lappend straps $net [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
                }
            }
        }
    }
    set points {VDD {} VSS {}}
    if {$offset_x < 0 || $offset_x >= $bump_pitch || $offset_y < 0 || $offset_y >= $bump_pitch} {
        error "the bump offsets must lie in \[0, $bump_pitch) um"
    }
    for {set i 0} {$die_x0 + $offset_x + $i * $bump_pitch <= $die_x1} {incr i} {
        set bump_x [expr {$die_x0 + $offset_x + $i * $bump_pitch}]
        for {set j 0} {$die_y0 + $offset_y + $j * $bump_pitch <= $die_y1} {incr j} {
            set bump_y [expr {$die_y0 + $offset_y + $j * $bump_pitch}]
            set net [expr {($i + $j) % 2 == 0 ? $first_net : $other_net}]
            foreach strap_x [lsort -real -unique [dict get $straps $net]] {
                if {abs($strap_x - $bump_x) > $bump_footprint / 2.0} {
                    continue
                }
                set steps [expr {int(round($bump_footprint / $feed_point_step))}]
                for {set step 0} {$step < $steps} {incr step} {
                    set y [expr {$bump_y - $bump_footprint / 2.0 + ($step + 0.5) * $feed_point_step}]
                    if {$y >= [$core yMin] / double($dbu) && $y <= [$core yMax] / double($dbu)} {
                        dict lappend points $net [list $strap_x $y]
                    }
                }
            }
        }
    }
    return $points
}
