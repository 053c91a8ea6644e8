source scripts/measure_setup.tcl

# limits
# The four group trees are balanced to one insertion delay: the group means may differ by at most
# balance_limit, and every clk register lies within 5% of the period of the others, as sign-off holds
# the registers on port paths.
set balance_limit 10.0
set skew_limit [expr {0.05 * [get_property [get_clocks clk] period]}]

source scripts/clock_trace.tcl

# group of a clock pin, found by tracing its net back through buffers, inverters and clock gates
proc root_group {iterm} {
    global group_root_regexp
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        set driver "NULL"
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        if {[regexp $group_root_regexp [$driver getName] -> group] && [selects_clock $driver]} {
            return $group
        }
        set clock_pin [$driver findITerm CLK]
        if {$clock_pin eq "NULL"} {
            set inputs [lmap pin [$driver getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
            if {[llength $inputs] != 1} {
                return ""
            }
            set clock_pin [lindex $inputs 0]
        }
        set net [$clock_pin getNet]
    }
    return ""
}

set arrivals {}
set pins {}
set untraced 0
foreach pin [all_registers -clock_pins -clock clk] {
    set group [root_group [sta::sta_to_db_pin $pin]]
    if {$group eq ""} {
        incr untraced
        continue
    }
    set arrival [get_property $pin arrival_max_rise]
    dict lappend arrivals $group $arrival
    lappend pins [list [get_full_name $pin] $arrival]
}
set pins [lsort -real -index 1 $pins]
puts "earliest: [join [lrange $pins 0 2] {, }]"
puts "latest: [join [lrange $pins end-2 end] {, }]"

set all {}
set means {}
puts "group registers insertion_mean_ps min_ps max_ps"
foreach group [lsort [dict keys $arrivals]] {
    set values [dict get $arrivals $group]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    dict set means $group $mean
    lappend all {*}$values
    puts [format "%s %d %.1f %.1f %.1f" $group [llength $values] $mean [tcl::mathfunc::min {*}$values] \
        [tcl::mathfunc::max {*}$values]]
}
if {$all eq {}} {
    error "no clk register traces back to a group root"
}
set skew [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]
set spread [expr {[tcl::mathfunc::max {*}[dict values $means]] - [tcl::mathfunc::min {*}[dict values $means]]}]
judge [expr {$untraced == 0 && [dict size $means] == $scan_group_count}] clock_groups \
    "[llength $all] clk registers on [dict size $means] group trees, $untraced not traced to a root"
judge [expr {$spread <= $balance_limit}] insertion_balance \
    [format "group mean insertion delays %s ps, spread %.1f ps (limit %.1f)" \
        [join [lmap value [dict values $means] {format %.1f $value}] /] $spread $balance_limit]
judge [expr {$skew <= $skew_limit}] clock_skew [format "%.1f ps across all clk registers (limit %.1f)" $skew $skew_limit]

# hclk insertion, which the chip's tree must match at the block's hclk pin
set hclk_arrivals {}
if {[get_clocks -quiet hclk] ne ""} {
    set hclk_arrivals [lmap pin [all_registers -clock_pins -clock hclk] {get_property $pin arrival_max_rise}]
}
if {$hclk_arrivals eq {}} {
    judge 0 hclk_insertion "no register on an hclk tree"
} else {
    judge 1 hclk_insertion [format "%d hclk registers, insertion mean %.1f ps, min %.1f, max %.1f" \
        [llength $hclk_arrivals] [expr {[tcl::mathop::+ {*}$hclk_arrivals] / [llength $hclk_arrivals]}] \
        [tcl::mathfunc::min {*}$hclk_arrivals] [tcl::mathfunc::max {*}$hclk_arrivals]]
}

puts "clock skew check at $corner: $failures failed"
if {$failures > 0} {
    exit 1
}
