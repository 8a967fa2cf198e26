# Design of one stage

# Open the netlist for the first stage, or the database of the stage before
if {[string match *.v $env(STAGE_INPUT)]} {
    read_verilog $env(STAGE_INPUT)
    link_design $top
} else {
    read_db $env(STAGE_INPUT)
}

# Constrain for layout and set the wire values
read_sdc $constraint_folder/flow.sdc
source $platform/setRC.tcl

# Give the vias the technology LEF's resistance, in place of the platform's tenth
foreach {layer resistance} $via_resistances {
    set_layer_rc -via $layer -resistance $resistance
}

set_dont_use $layout_dont_use
