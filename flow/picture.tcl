source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach macro $macro_cells {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(FLOW_IN)

# cells as a density map
# Drawn one by one, fifty thousand cell outlines make a picture of several hundred kilobytes, so the
# cells are shown as placement density in 4 um bins, and the supply straps are left out.
gui::set_heatmap Placement GridX 4
gui::set_heatmap Placement GridY 4
gui::set_heatmap Placement rebuild
save_image -width 900 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Instances/StdCells/* false} \
    -display_option {{Heat Maps/Placement Density} true} \
    $::env(FLOW_OUT).png
