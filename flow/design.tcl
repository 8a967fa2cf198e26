# Design of one stage

# Open the netlist for the first stage, or the database of the stage before
if {[string match *.v $env(STAGE_INPUT)]} {
    read_verilog $env(STAGE_INPUT)
    link_design $top
} else {
    read_db $env(STAGE_INPUT)
}

# Constrain for layout and set the wire values
read_sdc constraints/flow.sdc
source $platform/setRC.tcl
set_dont_use $layout_dont_use
