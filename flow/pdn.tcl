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
# The chip's bump array has a 50 um pitch and carries both rails, VDD and VSS on alternate sites in
# both directions. It is not centred on each block, so the feed points take the array's alignment to
# the die that gave the largest drop (bump_offset_x, bump_offset_y, bump_first_net). A site feeds the
# block when its centre lies on the die. Each bump feeds every M9 strap of its own net under its
# footprint, over the footprint's whole length: one feed point for each feed_point_step of it.
source flow/bumps.tcl
set points [bump_feed_points [ord::get_db_block] $bump_offset_x $bump_offset_y $bump_first_net]
set feed_points {}
foreach net {VDD VSS} {
    if {[llength [dict get $points $net]] == 0} {
        error "no M9 strap of $net lies under a bump"
    }
    puts "feed points of $net: [llength [dict get $points $net]]"
    set entries {}
    foreach point [dict get $points $net] {
        lappend entries [format {["M9", %.3f, %.3f]} {*}$point]
    }
    lappend feed_points "sources.$net = \[[join $entries {, }]\]"
}
set stream [open $::env(FLOW_OUT).sources.toml w]
puts $stream [join $feed_points \n]
close $stream
