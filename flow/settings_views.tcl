# Hand-off view settings of muon_refit

# Timing: typical corner, for the typical timing model only
set typical_libraries [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
foreach master $macro_masters {
    lappend typical_libraries $kit/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
}

# Timing: libraries of each view corner
set view_libraries [list slow $slow_libraries typ $typical_libraries fast $fast_libraries]

# Timing: capacitance of the extracted wires at each view corner; typical takes them as extracted
set view_capacitance [list slow [dict get $corner_capacitance slow] typ 1.0 fast [dict get $corner_capacitance fast]]
