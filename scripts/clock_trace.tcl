# A root counts only where the cell reached is the one that selects a functional clock, so that a
# clock pin hung on some other net of the root cell is not taken for a group member.
proc selects_clock {inst} {
    global functional_clock_ports
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set net [$iterm getNet]
        for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getName] in $functional_clock_ports} {
                    return 1
                }
            }
            set driver "NULL"
            foreach pin [$net getITerms] {
                if {[$pin isOutputSignal]} {
                    set driver [$pin getInst]
                }
            }
            if {$driver eq "NULL"} {
                break
            }
            set inputs [lmap pin [$driver getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
            if {[llength $inputs] != 1} {
                break
            }
            set net [[lindex $inputs 0] getNet]
        }
    }
    return 0
}
