# Parasitics of the routed wires

# Extract the routed wires and read them at each corner with sign-off's scale of capacitance
proc read_extracted_wires {} {
    global extraction_rules corner_capacitance reports
    extract_parasitics -ext_model_file $extraction_rules
    write_spef $reports/extracted.spef
    set channel [open $reports/extracted.spef]
    set parasitics [read $channel]
    close $channel
    foreach {corner scale} $corner_capacitance {
        if {![regsub {\*C_UNIT 1 PF} $parasitics "*C_UNIT $scale PF" scaled]} {
            error "parasitics: the extracted SPEF has no capacitance unit of 1 PF"
        }
        set channel [open $reports/extracted_$corner.spef w]
        puts -nonewline $channel $scaled
        close $channel
        read_spef -corner $corner $reports/extracted_$corner.spef
    }
    file delete $reports/extracted.spef {*}[lmap {corner scale} $corner_capacitance { string cat $reports/extracted_$corner.spef }]
}
