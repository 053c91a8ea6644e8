set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_lx [expr {[$die xMin] / double($dbu)}]
set die_ux [expr {[$die xMax] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

proc instances_of {cell} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $cell} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc place_at {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {[$box xMax] / double($dbu)}]
}

proc macro_width {cell} {
    set master [[ord::get_db] findMaster $cell]
    return [expr {[$master getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# bank row
# Each bank's way 0 is mirrored so that its pins face way 1 across the channel that holds the bank's
# logic. Neighbouring pairs stand back to back, with a small gap that leaves room for track snapping.
set back_gap 0.2
set ways {}
foreach inst [instances_of fakeram7_128x64] {
    if {![regexp {bank\D*(\d+).*way\D*(\d+)} [$inst getName] -> bank way]} {
        error "bank macro [$inst getName] names no bank and way"
    }
    dict set ways $bank $way $inst
}
if {[dict size $ways] != 4 || [llength [join [dict values $ways]]] != 16} {
    error "expected four banks of two ways, found [dict keys $ways]"
}

set bank_width [macro_width fakeram7_128x64]
set span_lx [expr {$die_lx + $edge_keepout + $back_gap}]
set span_ux [expr {$die_ux - $edge_keepout - $back_gap}]
set bank_channel [expr {($span_ux - $span_lx - 3 * $back_gap - 8 * $bank_width) / 4.0}]
if {$bank_channel < 4 * $macro_halo} {
    error [format "bank channel of %.2f um is too narrow; the die is %.1f um wide" $bank_channel $die_ux]
}
set bank_y [expr {$core_ly + round($bank_row_bottom * ($core_uy - $core_ly) / $row_height) * $row_height}]
puts [format "bank row at y %.2f um, channels %.2f um" $bank_y $bank_channel]

set x $span_lx
foreach bank [lsort -integer [dict keys $ways]] {
    set edge [place_at [dict get $ways $bank 0] $x $bank_y MY]
    set x [expr {$edge + $bank_channel}]
    set edge [place_at [dict get $ways $bank 1] $x $bank_y R0]
    set x [expr {$edge + $back_gap}]
}

# walk cache and replay queue
# The two walk-cache macros face each other across the walk-cache channel, and the replay queue stands
# back to back with the second one, its pins towards the replay and fault logic in the east.
set walk_caches [instances_of fakeram_256x64]
set replay [instances_of fakeregfile_64x64]
if {[llength $walk_caches] != 2 || [llength $replay] != 1} {
    error "expected two walk-cache macros and one replay macro"
}
set cache_width [macro_width fakeram_256x64]
set replay_width [macro_width fakeregfile_64x64]
set group_width [expr {2 * $cache_width + $walk_cache_channel + $back_gap + $replay_width}]
set x [expr {($die_lx + $die_ux - $group_width) / 2.0}]
set edge [place_at [lindex $walk_caches 0] $x $core_ly MY]
set edge [place_at [lindex $walk_caches 1] [expr {$edge + $walk_cache_channel}] $core_ly R0]
place_at [lindex $replay 0] [expr {$edge + $back_gap}] $core_ly MY

# placed macros
foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
        set box [$inst getBBox]
        puts [format "%-40s %-4s %8.3f %8.3f" [$inst getName] [$inst getOrient] \
            [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    }
}
