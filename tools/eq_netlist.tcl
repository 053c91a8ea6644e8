if {[file extension $::env(FLOW_IN)] eq ".v"} {
    foreach lef $::env(LEF_FILES) {
        read_lef $lef
    }
    read_verilog $::env(FLOW_IN)
    link_design $::env(FLOW_TOP)
} else {
    read_db $::env(FLOW_IN)
}

# scan outputs are driven only in the layout, so the copy for the equivalence check leaves them out
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        $bterm disconnect
        odb::dbBTerm_destroy $bterm
    }
}

write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(FLOW_OUT)
