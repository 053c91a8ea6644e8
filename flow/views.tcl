source flow/settings.tcl
set_thread_count $::env(FLOW_THREADS)

# one corner and one mode a session
# With a second corner loaded, the fast model would take the slow corner's clock arrivals.
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set tag [dict get $corner_tags $corner]
define_corners $corner
foreach vt $vt_flavours {
    dict for {group date} $library_dates {
        read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${date}.lib*] 0]
    }
}
foreach macro $macro_cells {
    read_liberty $platform/lib/NLDM/$macro.lib
}

read_db $::env(FLOW_IN)

# parasitics
# The kit's rules hold a single model, so both corners extract the same parasitics. The functional
# session of each corner extracts them and the shift session reads its file. They are in place before
# the constraints, which choose the port reference pins from the clock arrivals.
set views $::env(FLOW_OUT)
file mkdir $views
set extras [expr {[info exists ::env(VIEW_EXTRAS)] ? $::env(VIEW_EXTRAS) : {}}]
set spef $views/${design_top}_${corner}.spef
if {"spef" in $extras} {
    extract_parasitics -ext_model_file $extraction_rules
    write_spef $spef
}
read_spef $spef

# constraints
# The input drivers are left out because the timing model would add the clock port's driver to every
# arc. The scan trim is held at the corner's own setting.
set ::model_without_drivers 1
set ::env(SIGNOFF_ROLE) [dict get {ss slow ff fast} $corner]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# timing views
write_timing_model -library_name ${design_top}_${mode}_${corner} -cell_name $design_top \
    $views/${design_top}_${mode}_${corner}.lib
write_sdc $views/${design_top}_${mode}_${corner}.sdc

# views written once
if {"lef" in $extras} {
    write_abstract_lef -bloat_occupied_layers $views/${design_top}.lef
}
if {"netlist" in $extras} {
    write_verilog -remove_cells [concat $fill_cells $tap_cell] $views/${design_top}.v
}
