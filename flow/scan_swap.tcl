set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]

# plain flops to scan flops
# The scan twin has the same CLK, D and QN pins plus SE and SI, so the master cannot be swapped in
# place: each flop is rebuilt under its own name. SE joins scan_en. SI takes the flop's own QN until
# the chains are stitched after global placement, so that every SI is timed and each QN already
# carries its scan load.
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFF[A-Z]*x\d+)(_ASAP7_75t_[A-Z]+)$} $master -> base flavour]} {
        continue
    }
    if {![dict exists $scan_twins $base]} {
        error "flop [$inst getName] is a $master, which has no scan twin"
    }
    set twin [$db findMaster [dict get $scan_twins $base]$flavour]
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            dict set pins [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    dict set pins SE $scan_enable
    dict set pins SI [dict get $pins QN]
    dict for {pin net} $pins {
        [$inst findITerm $pin] connect $net
    }
    incr swapped
}
global_connect
puts "scan flops swapped in: $swapped"
