source scripts/measure_setup.tcl

# The stagger is a designed delay, so it is measured at the corner's own delays, without the 5% derates
# that the SDC adds for variation.
unset_timing_derate

# limits
set step_goal 250.0
set step_tolerance 0.10

set arrivals {}
foreach pin [all_registers -clock_pins] {
    foreach clock [get_property $pin clocks] {
        if {[regexp {^shift_g(\d)$} [get_name $clock] -> group]} {
            dict lappend arrivals $group [get_property $pin arrival_max_rise]
        }
    }
}

set means {}
puts "group registers mean_arrival_ps"
for {set group 0} {$group < $scan_group_count} {incr group} {
    if {![dict exists $arrivals $group]} {
        error "no register is clocked by shift_g$group"
    }
    set values [dict get $arrivals $group]
    lappend means [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "%d %d %.1f" $group [llength $values] [lindex $means end]]
}
set low [expr {$step_goal * (1.0 - $step_tolerance)}]
set high [expr {$step_goal * (1.0 + $step_tolerance)}]
for {set group 1} {$group < $scan_group_count} {incr group} {
    set step [expr {[lindex $means $group] - [lindex $means [expr {$group - 1}]]}]
    judge [expr {$step >= $low && $step <= $high}] stagger_step_$group \
        [format "group %d after group %d by %.1f ps (%.0f to %.0f)" $group [expr {$group - 1}] $step $low $high]
}

puts "stagger check at $corner: $failures failed"
if {$failures > 0} {
    exit 1
}
