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

# pin order
# Each signal pin with its edge, layer and centre in um, edges in order around the block.
if {"pins" in $extras} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set rows {}
    foreach bterm [$block getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                set distances [list north [expr {[$die yMax] - $y}] east [expr {[$die xMax] - $x}] \
                    south [expr {$y - [$die yMin]}] west [expr {$x - [$die xMin]}]]
                set edge [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
                set along [expr {$edge in {north south} ? $x : $y}]
                lappend rows [list [lsearch {north east south west} $edge] $along $edge [$bterm getName] \
                    [[$box getTechLayer] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
            }
        }
    }
    set stream [open $views/${design_top}.pins.txt w]
    puts $stream "# pin edge layer x_um y_um"
    foreach row [lsort -integer -index 0 [lsort -integer -index 1 $rows]] {
        lassign $row order along edge name layer x y
        puts $stream [format "%s %s %s %.3f %.3f" $name $edge $layer $x $y]
    }
    close $stream
}
