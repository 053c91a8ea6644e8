# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# core grid
# M5 and M6 stay sparse because the pass-through bus and the port wiring need their tracks. M8 and M9
# carry no signals, so they are dense enough that every bump footprint covers straps of its own net.
define_pdn_grid -name core -pins M9
add_pdn_stripe -layer M1 -width $rail_width -followpins
add_pdn_stripe -layer M2 -width $rail_width -followpins
foreach layer {M5 M6 M7 M8 M9} {
    set strap [set strap_[string tolower $layer]]
    add_pdn_stripe -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
        -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
add_pdn_connect -layers {M1 M2}
add_pdn_connect -layers {M2 M5}
add_pdn_connect -layers {M5 M6}
add_pdn_connect -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -layers {M7 M8} -cut_pitch $cut_pitch_m7_m8
add_pdn_connect -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# sram grids
# The srams bring their supplies as M4 bars across the whole macro, so fine M5 straps over each one
# pick up every bar and join the core's M6 straps. The grid's halo stays inside the rows' halo, or the
# rails next to a macro lose their vias.
define_pdn_grid -macro -name sram -cells $macro_cells -halo $sram_grid_halo -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width [dict get $macro_strap_m5 width] \
    -spacing [dict get $macro_strap_m5 spacing] -pitch [dict get $macro_strap_m5 pitch] \
    -offset [dict get $macro_strap_m5 offset]
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# Rows cut short by a macro's halo can end past the last M5 strap that reaches them; short straps
# there feed those rail ends from both sides.
pdngen -feed_rail_ends

# bump feed points
# Bumps of each rail stand 50 um apart, the two rails offset by half a pitch in both directions and the
# array centred on the die. Each bump feeds every M9 strap of its own net under its footprint, over the
# footprint's whole length: one feed point for each feed_point_step of it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
set feed_points {}
foreach net {VDD VSS} shift {0.0 0.5} {
    set straps {}
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                lappend straps [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            }
        }
    }
    set start_x [expr {$centre_x + $shift * $bump_pitch}]
    set start_y [expr {$centre_y + $shift * $bump_pitch}]
    set first_x [expr {$start_x + ceil(([$die xMin] / double($dbu) - $start_x) / $bump_pitch) * $bump_pitch}]
    set first_y [expr {$start_y + ceil(([$die yMin] / double($dbu) - $start_y) / $bump_pitch) * $bump_pitch}]
    set points {}
    for {set bump_x $first_x} {$bump_x <= [$die xMax] / double($dbu)} {set bump_x [expr {$bump_x + $bump_pitch}]} {
        for {set bump_y $first_y} {$bump_y <= [$die yMax] / double($dbu)} {set bump_y [expr {$bump_y + $bump_pitch}]} {
            foreach strap_x [lsort -real -unique $straps] {
                if {abs($strap_x - $bump_x) > $bump_footprint / 2.0} {
                    continue
                }
                set steps [expr {int(round($bump_footprint / $feed_point_step))}]
                for {set step 0} {$step < $steps} {incr step} {
                    set y [expr {$bump_y - $bump_footprint / 2.0 + ($step + 0.5) * $feed_point_step}]
                    if {$y >= [$core yMin] / double($dbu) && $y <= [$core yMax] / double($dbu)} {
                        lappend points [format {["M9", %.3f, %.3f]} $strap_x $y]
                    }
                }
            }
        }
    }
    if {[llength $points] == 0} {
        error "no M9 strap of $net lies under a bump"
    }
    puts "bump feed points of $net: [llength $points]"
    lappend feed_points "sources.$net = \[[join $points {, }]\]"
}
set stream [open $::env(FLOW_OUT).sources.toml w]
puts $stream [join $feed_points \n]
close $stream
