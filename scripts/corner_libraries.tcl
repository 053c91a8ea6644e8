# libraries of one corner, for a session that times a single corner
proc read_corner_libraries {corner} {
    global corner_tags vt_flavours library_dates macro_cells platform
    set tag [dict get $corner_tags $corner]
    foreach vt $vt_flavours {
        dict for {group date} $library_dates {
            read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${date}.lib*] 0]
        }
    }
    foreach macro $macro_cells {
        read_liberty $platform/lib/NLDM/$macro.lib
    }
}
