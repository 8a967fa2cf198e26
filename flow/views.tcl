# Views of the kit

# Read the technology, cells and macros from the flow platform where it has them, as sign-off does, so
# that the generated via rules in a written DEF carry the names that sign-off's technology LEF knows
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master $macro_masters {
    if {[file exists $platform/lef/$master.lef]} {
        read_lef $platform/lef/$master.lef
    } else {
        read_lef $kit/sg13g2_sram/lef/$master.lef
    }
}

# Read the slow corner
foreach library $slow_libraries {
    read_liberty $library
}
