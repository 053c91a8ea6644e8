source flow/settings.tcl

if {[file extension $::env(FLOW_IN)] eq ".v"} {
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    foreach macro $macro_cells {
        read_lef $platform/lef/$macro.lef
    }
    read_verilog $::env(FLOW_IN)
    link_design $design_top
} else {
    read_db $::env(FLOW_IN)
}
set block [ord::get_db_block]

# connections, one line a port, cell or pin, supplies left out
set dump [open $::env(FLOW_OUT) w]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    puts $dump "port\t[$bterm getName]\t[$bterm getIoType]\t[$net getName]"
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    puts $dump "cell\t[$inst getName]\t[$master getName]\t[$inst getPlacementStatus]\t$x\t$y"
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        puts $dump "pin\t[[$iterm getMTerm] getName]\t[$iterm getIoType]\t[$net getName]"
    }
}
close $dump
