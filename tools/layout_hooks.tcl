# Layout hooks of the router in use

# Leave crosstalk to the extracted timing, so that repairs add no cells against switching neighbours
proc leave_noise_to_timing {} {
    set_signoff_parts -noise_cures 0
}

# Count the opens, shorts and dangling wires of the routed nets
proc count_wiring_faults {} {
    check_wiring
}
