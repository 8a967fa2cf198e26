# Layout picture

# Read the kit's views and the layout
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach lef [glob $kit/sg13g2_sram/lef/RM_IHPSG13_1P_*_c2_bm_bist.lef] {
    read_lef $lef
}
read_def $env(LAYOUT_DEF)

# Save the whole die
save_image -resolution [expr {[info exists env(LAYOUT_RESOLUTION)] ? $env(LAYOUT_RESOLUTION) : 2.0}] $env(LAYOUT_IMAGE)
puts "layout picture written to $env(LAYOUT_IMAGE)"
