set_thread_count $::env(FLOW_THREADS)

# liberty by corner
define_corners {*}[dict keys $corner_tags]
dict for {corner tag} $corner_tags {
    foreach vt $vt_flavours {
        dict for {group date} $library_dates {
            read_liberty -corner $corner \
                [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${date}.lib*] 0]
        }
    }
    # the sram views are typical only, so both corners read the same file
    foreach macro $macro_cells {
        read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
}

# design or previous stage
if {[info exists ::env(FLOW_IN)] && $::env(FLOW_IN) ne ""} {
    read_db $::env(FLOW_IN)
} else {
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    foreach macro $macro_cells {
        read_lef $platform/lef/$macro.lef
    }
    read_verilog $::env(FLOW_NETLIST)
    link_design $design_top
}
read_sdc $::env(FLOW_SDC)

# wire estimates
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
# the kit gives M8 and M9 no resistance, which stops any analysis of the grid, so the extraction
# rules' values are set here
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set_dont_use $dont_use_cells
