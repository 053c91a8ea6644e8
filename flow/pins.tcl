set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_lx [expr {[$die xMin] / double($dbu)}]
set die_ly [expr {[$die yMin] / double($dbu)}]
set die_ux [expr {[$die xMax] / double($dbu)}]
set die_uy [expr {[$die yMax] / double($dbu)}]

# ports by bus
set buses {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
        dict lappend buses $base [list $index $name]
    } elseif {[$bterm getSigType] ni {POWER GROUND}} {
        dict lappend buses $name [list 0 $name]
    }
}
set unplaced [dict keys $buses]

proc bits {pattern} {
    upvar buses buses unplaced unplaced
    set names {}
    foreach base [dict keys $buses $pattern] {
        foreach bit [lsort -integer -index 0 [dict get $buses $base]] {
            lappend names [lindex $bit 1]
        }
        set unplaced [lsearch -all -inline -exact -not $unplaced $base]
    }
    if {$names eq {}} {
        error "no port matches $pattern"
    }
    return $names
}

# free tracks
# A pin takes the track nearest to where it is wanted, away from the supply straps of its layer, so that
# its wire can leave the edge on the same layer.
suppress_message PPL 70
set taken {}
proc free_track {side layer wanted} {
    global block tech dbu taken
    if {![dict exists $taken $side $layer]} {
        set tech_layer [$tech findLayer $layer]
        set grid [$block findTrackGrid $tech_layer]
        set vertical [expr {[$tech_layer getDirection] eq "VERTICAL"}]
        set tracks [lsort -integer -unique [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]]
        set clearance [$tech_layer getPitch]
        set free {}
        foreach track $tracks {
            dict set free $track 1
        }
        foreach net {VDD VSS} {
            foreach wire [[$block findNet $net] getSWires] {
                foreach box [$wire getWires] {
                    if {[$box isVia] || [$box getTechLayer] ne $tech_layer} {
                        continue
                    }
                    set low [expr {($vertical ? [$box xMin] : [$box yMin]) - $clearance}]
                    set high [expr {($vertical ? [$box xMax] : [$box yMax]) + $clearance}]
                    foreach track $tracks {
                        if {$track >= $low && $track <= $high} {
                            dict unset free $track
                        }
                    }
                }
            }
        }
        dict set taken $side $layer [lsort -integer [dict keys $free]]
    }
    set tracks [dict get $taken $side $layer]
    set target [expr {round($wanted * $dbu)}]
    set index [lsearch -bisect -integer $tracks $target]
    set best -1
    foreach candidate [list $index [expr {$index + 1}]] {
        if {$candidate < 0 || $candidate >= [llength $tracks]} {
            continue
        }
        if {$best < 0 || abs([lindex $tracks $candidate] - $target) < abs([lindex $tracks $best] - $target)} {
            set best $candidate
        }
    }
    if {$best < 0} {
        error "no free track left on $layer"
    }
    set position [lindex $tracks $best]
    dict set taken $side $layer [lreplace $tracks $best $best]
    return [expr {$position / double($dbu)}]
}

proc spread {names edge low high layers} {
    global die_lx die_ly die_ux die_uy pin_corner_margin
    if {$low < $die_lx + $pin_corner_margin || $high > $die_ux - $pin_corner_margin} {
        error [format "%d %s pins from x %.1f to %.1f um pass the corner margin" [llength $names] $edge $low $high]
    }
    set step [expr {($high - $low) / double([llength $names])}]
    set i 0
    foreach name $names {
        set layer [lindex $layers [expr {$i % [llength $layers]}]]
        set x [free_track $edge $layer [expr {$low + ($i + 0.5) * $step}]]
        set y [expr {$edge eq "north" ? $die_uy : $die_ly}]
        place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
        incr i
    }
}

# traversal ports, north
# Each port's pins stand over its own quarter of the north edge, port 0 westmost, requests first.
set quarter [expr {($die_ux - $die_lx) / 4.0}]
for {set port 0} {$port < 4} {incr port} {
    set names {}
    foreach field {req_valid req_ready req_va req_ray req_ctx rsp_valid rsp_ready rsp_ray rsp_pa rsp_status} {
        lappend names {*}[bits tp${port}_$field]
    }
    set low [expr {$die_lx + $port * $quarter + $pin_corner_margin}]
    set high [expr {$die_lx + ($port + 1) * $quarter - $pin_corner_margin}]
    spread $names north $low $high $north_layers
}

# south edge
# The clocks and resets take the middle. The AXI4 pins pack westwards from them towards the walkers,
# and the fault record, AHB-Lite and scan pins eastwards towards the replay queue and the registers.
set centre [expr {($die_lx + $die_ux) / 2.0}]
set names {}
foreach port {clk rst_n hclk hresetn} {
    lappend names {*}[bits $port]
}
spread $names south [expr {$centre - $south_clock_gap / 2.0}] [expr {$centre + $south_clock_gap / 2.0}] $south_layers

set names {}
foreach field {arvalid arready arid araddr rvalid rready rid rdata rresp} {
    lappend names {*}[bits axi_$field]
}
set high [expr {$centre - $south_clock_gap}]
spread $names south [expr {$high - [llength $names] * $south_pin_pitch}] $high $south_layers

set names {}
foreach field {valid ready data} {
    lappend names {*}[bits flt_$field]
}
foreach field {hsel haddr htrans hwrite hsize hwdata hready hreadyout hresp hrdata} {
    lappend names {*}[bits ahb_$field]
}
foreach field {clk en trim in out} {
    lappend names {*}[bits scan_$field]
}
set low [expr {$centre + $south_clock_gap}]
spread $names south $low [expr {$low + [llength $names] * $south_pin_pitch}] $south_layers

# pass-through bus, west in and east out
# Bit i enters and leaves at the same height. A bit at the height of a macro goes on M6, since the
# macros block M1 to M4; the others alternate between M4 and M6.
set macro_spans {}
foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
        set box [$inst getBBox]
        lappend macro_spans [list [expr {[$box yMin] / double($dbu) - $macro_halo}] \
            [expr {[$box yMax] / double($dbu) + $macro_halo}]]
    }
}
set inputs [bits nd_in]
set outputs [bits nd_out]
if {[llength $inputs] != [llength $outputs]} {
    error "nd_in has [llength $inputs] bits and nd_out [llength $outputs]"
}
set low [expr {$die_ly + $pin_corner_margin}]
set step [expr {($die_uy - $pin_corner_margin - $low) / double([llength $inputs])}]
set alternate 0
set i 0
foreach input $inputs output $outputs {
    set wanted [expr {$low + ([incr i] - 0.5) * $step}]
    set layer ""
    foreach span $macro_spans {
        if {$wanted >= [lindex $span 0] && $wanted <= [lindex $span 1]} {
            set layer $over_macro_layer
        }
    }
    if {$layer eq ""} {
        set layer [lindex $side_layers [expr {[incr alternate] % 2}]]
    }
    set y [free_track sides $layer $wanted]
    place_pin -pin_name $input -layer $layer -location [list $die_lx $y] -force_to_die_boundary
    place_pin -pin_name $output -layer $layer -location [list $die_ux $y] -force_to_die_boundary
}

if {$unplaced ne {}} {
    error "ports without a side: $unplaced"
}
