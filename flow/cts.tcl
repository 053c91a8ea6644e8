source flow/settings.tcl
source flow/setup.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# clock structure kept
set_dont_touch [get_cells [list $stagger_pattern u_root_* $fabric_root_pattern]]

# sram clock pins off the tree
# The tree builder would give the srams a macro tree of their own and clock them well before the
# flops. Their clock pins are taken off for the build and joined to the register tree afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![$inst isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] in $sram_clock_pins} {
            lappend sram_clocks $iterm [$iterm getNet]
            $iterm disconnect
        }
    }
}

# trees
# The four group trees and the fabric tree are built below their root muxes and balanced to one
# insertion delay in func, where every root selects clk.
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -max_skew $cts_max_skew

# sram clock pins onto the register tree
# Each sram clock pin gets a buffer of its own beside the nearest ungated leaf buffer of the same root,
# driven from that leaf's input, so that the sram is clocked with the flops and the leaf keeps its
# load. The buffer is the strongest of the tree's, since a copy of a small leaf drove the 25 fF clock
# pin up to 35 ps after the flops.
proc root_of {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || [$driver isDoNotTouch]} {
            return $driver
        }
        if {![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} {
            return "NULL"
        }
        set net [[lindex [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
        if {$net eq "NULL"} {
            return "NULL"
        }
    }
    return "NULL"
}

set leaves {}
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} {
        continue
    }
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getInst] findITerm SI] ne "NULL"} {
            lappend leaves [list $inst {*}[$inst getLocation] [root_of $output]]
            break
        }
    }
}
foreach {iterm net} $sram_clocks {
    set root [root_of $net]
    lassign [$iterm getAvgXY] found x y
    set best "NULL"
    set best_distance inf
    foreach leaf $leaves {
        lassign $leaf leaf_inst leaf_x leaf_y leaf_root
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$leaf_root eq $root && $distance < $best_distance} {
            set best $leaf_inst
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        $iterm connect $net
        puts "sram clock [[$iterm getInst] getName]/[[$iterm getMTerm] getName] back on its root net"
        continue
    }
    set name "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]_leaf"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] $name]
    set leaf_net [odb::dbNet_create $block "${name}_clock"]
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
    [$buffer findITerm Y] connect $leaf_net
    $iterm connect $leaf_net
    $buffer setLocation {*}[$best getLocation]
    $buffer setPlacementStatus PLACED
    puts [format "sram clock %s/%s on a copy of %s, %.1f um away" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}
global_connect

# constraints on the built tree
# Port delays count from the mean clock arrival, which the SDC can only take once the tree stands.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency
report_clock_skew

# scan inputs of the roots evened out
# The tree builder balances the groups in func partly with buffers ahead of the muxes, which the scan
# clock does not pass, and the fabric tree is shorter than the group trees. Buffers ahead of each
# root's scan input make up the difference to the slowest tree behind its mux, so that every stagger
# step is the delay line's own and the fabric flops keep with group 0 in shift.
proc root_cell {iterm} {
    global group_root_regexp fabric_root_pattern root_scan_pin
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        set driver "NULL"
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq "NULL"} {
            return "NULL"
        }
        if {([regexp $group_root_regexp [$driver getName]] || [string match $fabric_root_pattern [$driver getName]])
            && [$driver findITerm $root_scan_pin] ne "NULL"} {
            return $driver
        }
        set clock_pin [$driver findITerm CLK]
        if {$clock_pin eq "NULL"} {
            set inputs [lmap pin [$driver getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
            if {[llength $inputs] != 1} {
                return "NULL"
            }
            set clock_pin [lindex $inputs 0]
        }
        set net [$clock_pin getNet]
    }
    return "NULL"
}

estimate_parasitics -placement
set tree_arrivals {}
foreach pin [all_registers -clock_pins] {
    set root [root_cell [sta::sta_to_db_pin $pin]]
    if {$root ne "NULL"} {
        dict lappend tree_arrivals [$root getName] [get_property $pin arrival_max_rise]
    }
}
set tree_delays {}
dict for {root values} $tree_arrivals {
    set output [lindex [lmap iterm [[$block findInst $root] getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    dict set tree_delays $root [expr {[tcl::mathop::+ {*}$values] / [llength $values]
        - [get_property [get_pins $root/[[$output getMTerm] getName]] arrival_max_rise]}]
}
set slowest [tcl::mathfunc::max {*}[dict values $tree_delays]]
dict for {root delay} $tree_delays {
    set mux [$block findInst $root]
    set deficit [expr {$slowest - $delay}]
    set added 0
    set step $root_delay_guess
    while {$deficit > $step / 2.0} {
        set scan_pin [$mux findITerm $root_scan_pin]
        set input [$scan_pin getNet]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $root_delay_buffer] "${root}_scan_delay_$added"]
        set net [odb::dbNet_create $block "${root}_scan_delay_${added}_clock"]
        [$buffer findITerm A] connect $input
        [$buffer findITerm Y] connect $net
        $mux setDoNotTouch 0
        $scan_pin disconnect
        $scan_pin connect $net
        $mux setDoNotTouch 1
        $buffer setLocation {*}[$mux getLocation]
        $buffer setPlacementStatus PLACED
        $buffer setDoNotTouch 1
        estimate_parasitics -placement
        set step [get_property [lindex [get_timing_edges -from [get_pins ${root}_scan_delay_$added/A] -to [get_pins ${root}_scan_delay_$added/Y]] 0] delay_max_rise]
        set deficit [expr {$deficit - $step}]
        incr added
    }
    puts [format "%s: tree %.1f ps behind the mux, %d scan delay buffers" $root $delay $added]
}
global_connect

# stage columns open to repair cells
# The bus registers fill their fenced columns at the west and east edges, and the hold cells of the bus
# inputs have to stand between the pins and the registers. The fences become inclusive, so the
# registers stay in their columns and repair cells may join them. A cell put ahead of a fenced
# register also joins its fence, which has no room for it, so only registers are kept there.
foreach region [$block getRegions] {
    $region setRegionType INCLUSIVE
}

proc release_repair_cells {} {
    foreach group [[ord::get_db_block] getGroups] {
        foreach inst [$group getInsts] {
            if {![[$inst getMaster] isSequential]} {
                $group removeInst $inst
            }
        }
    }
}

# timing repair
repair_timing -setup -setup_margin $setup_margin
release_repair_cells

# slew after the tree
# The tree and setup repair move cells of the scan_en tree, whose case is lifted again for the repair.
unset_case_analysis [get_ports $scan_enable_port]
repair_design -slew_margin $slew_margin
set_case_analysis 0 [get_ports $scan_enable_port]
release_repair_cells
repair_timing -hold -hold_margin $hold_margin
release_repair_cells
detailed_placement

# fences end with the tree
# The bus registers stand in their columns from here on, and detailed placement moves only cells that
# are not legal, so the fences go and later repairs place their cells freely.
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}
check_placement -verbose
estimate_parasitics -placement

# timing
report_checks -corner $setup_corner -path_delay max -format full_clock_expanded -fields {slew cap fanout}
report_checks -corner $hold_corner -path_delay min -format full_clock_expanded
foreach corner [list $setup_corner $hold_corner] {
    set scene [sta::find_scene $corner]
    puts [format "%s: setup worst slack %.1f ps, total %.1f ps; hold worst slack %.1f ps" $corner \
        [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
        [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
}
report_design_area

write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
