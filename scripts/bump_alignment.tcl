# the router's static drop of each net on the routed layout, for the chip's bump array at each offset
# of BUMP_OFFSETS_X and BUMP_OFFSETS_Y and either net on the lower-left site
# These are design estimates that rank the alignments; sign-off judges the one chosen. Cell power
# comes from the timing engine with BUMP_ACTIVITY on every input, not from the workload.
source scripts/measure_setup.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
source flow/bumps.tcl

# layers and vias given another resistance (a layer and a value a pair), to show where the drop stands
foreach {layer resistance} [expr {[info exists ::env(BUMP_LAYER_RESISTANCE)] ? $::env(BUMP_LAYER_RESISTANCE) : ""}] {
    if {[string match V* $layer]} {
        set_layer_rc -via $layer -resistance $resistance
    } else {
        set_layer_rc -layer $layer -resistance $resistance
    }
}

set supply [dict get {ss 0.63 ff 0.77} $corner]
set_power_activity -input -activity $::env(BUMP_ACTIVITY)
set work $::env(BUMP_WORK)
file mkdir $work

foreach offset_x $::env(BUMP_OFFSETS_X) {
    foreach offset_y $::env(BUMP_OFFSETS_Y) {
        foreach first_net {VDD VSS} {
            set points [bump_feed_points $block $offset_x $offset_y $first_net]
            set result [format "ALIGN %6.2f %6.2f %s" $offset_x $offset_y $first_net]
            foreach net {VDD VSS} {
                set name [format "%s/%.2f_%.2f_%s_%s" $work $offset_x $offset_y $first_net $net]
                set stream [open $name.vsrc w]
                foreach point [dict get $points $net] {
                    puts $stream [format "%.3f, %.3f, %.3f, %.3f" {*}$point $feed_point_step [expr {$net eq "VDD" ? $supply : 0.0}]]
                }
                close $stream
                analyze_power_grid -net $net -corner $corner -vsrc $name.vsrc -voltage_file $name.csv
                set stream [open $name.csv]
                set worst 0.0
                while {[gets $stream line] >= 0} {
                    set fields [split $line ,]
                    set volts [lindex $fields end]
                    if {![string is double -strict $volts]} {
                        continue
                    }
                    set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
                    set worst [expr {max($worst, $drop)}]
                }
                close $stream
                append result [format "  %s %2d points %6.2f mV %5.2f%%" $net [llength [dict get $points $net]] \
                    [expr {$worst * 1000.0}] [expr {$worst / $supply * 100.0}]]
            }
            puts $result
        }
    }
}
