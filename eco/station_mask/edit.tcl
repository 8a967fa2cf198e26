# Station mask ECO: netlist, placement and routing

source [file join [file dirname [info script]] eco_steps.tcl]
global_route -start_incremental
index_rows

# Read the synthesis record of the registers: the flop that holds each and whether its output is
# inverted, as it is for a register that resets to 1, since every flop of the kit resets to 0
set register_record [file join [file dirname [file dirname $env(STAGE_INPUT)]] synth registers.tsv]
set channel [open $register_record]
foreach line [split [read $channel] \n] {
    lassign [split $line \t] register fate flop pin polarity
    if {$fate eq "kept"} {
        set register_flop($register) $flop
        set register_polarity($register) $polarity
    }
}
close $channel

# Give a register's output net, and whether it holds the register's complement
proc register_output {register} {
    if {![info exists ::register_flop($register)]} {
        error "eco: the synthesis record has no register $register"
    }
    list [pin_net [find_cell $::register_flop($register)] Q] [expr {$::register_polarity($register) eq "inverted"}]
}

# Find the sources in the register unit
set slave u_ahb_registers/u_ahb_slave
set registers u_ahb_registers/u_core_registers
proc true_output {register} {
    lassign [register_output $register] net inverted
    if {$inverted} {
        error "eco: $register is held inverted, where this step takes it as it is"
    }
    return $net
}
for {set bit 0} {$bit < 13} {incr bit} {
    set address($bit) [true_output "$slave.request_addr\[$bit\]"]
}
for {set bit 0} {$bit < 4} {incr bit} {
    set data($bit) [true_output "$slave.request_data\[$bit\]"]
}
set write_flop [find_cell $register_flop($slave.request_write)]
set write [true_output $slave.request_write]
set state0 [true_output "$registers.state\[0\]"]
set state1 [true_output "$registers.state\[1\]"]
set armed [true_output $registers.armed]

# The request synchronizer resets to 1, so its last flop holds the complement of the request
lassign [register_output $registers.u_request_sync.stage2] request_sync request_sync_inverted

# Find the synchronous SRAM reset: the scan bypass multiplexer behind the reset synchronizer's last stage
set sram_reset NULL
foreach iterm [load_pins [true_output u_core_reset/sync_stage]] {
    if {[[$iterm getMTerm] getName] eq "A0" && [string match sg13g2_mux2_* [[[$iterm getInst] getMaster] getName]]} {
        set sram_reset [pin_net [$iterm getInst] X]
    }
}
if {$sram_reset eq "NULL"} {
    error "eco: no scan bypass multiplexer behind u_core_reset/sync_stage"
}

# Place the decode among the flops that feed it
set decode_sources {}
foreach net [list $write $state0 $state1 $armed $request_sync $address(2) $address(3) $address(4)] {
    lappend decode_sources [centre [[driver_pin $net] getInst]]
}
set decode_place [list [expr {[tcl::mathop::+ {*}[lmap place $decode_sources { lindex $place 0 }]] / [llength $decode_sources]}] \
    [expr {[tcl::mathop::+ {*}[lmap place $decode_sources { lindex $place 1 }]] / [llength $decode_sources]}]]
puts [format "eco: decode placed near (%.1f, %.1f) um" {*}$decode_place]

# Make a gate beside a place, with its inputs on the given nets and its output on a new net
proc gate {master name place inputs output} {
    set inst [add_cell netlist $master $name]
    place_in_fill netlist $inst $place
    foreach {pin net} $inputs {
        hook $inst $pin $net
    }
    set net [add_net ${name}_net]
    hook $inst $output $net
    return $net
}

# Tap an existing signal near a place, for a few new loads
proc near {net place loads} {
    set tapped [tap $net $place $loads]
    set driver [driver_pin $tapped]
    if {$driver ne "NULL"} {
        puts [format "eco: %s tapped at %s, %.0f um from its nearest pin" [plain_name [$net getName]] [plain_name [$tapped getName]] \
            [nearest_pin $tapped $place]]
    }
    return $tapped
}

# Decode 0x0110 + 0x20L as a lane register on the AHB side. The address decode sees haddr[4] low
# at these three addresses alone, while the access address keeps the true bit for the register unit.
set access_flop [find_cell $register_flop($slave.access_addr\[2\])]
set bit4 [pin_net $access_flop D]
set bit4_driver [[driver_pin $bit4] getInst]
if {[[[$bit4_driver findITerm A] getNet] getBTerms] ne [list [$block findBTerm "haddr\[4\]"]]} {
    error "eco: the access address bit 2 is not taken from the buffer of haddr\[4\]"
}
set at [centre $bit4_driver]
proc address_bit {bit} {
    [$::block findBTerm "haddr\[$bit\]"] getNet
}
set upper_zero [gate sg13g2_nor4_1 ${eco_prefix}select_upper_zero $at [list A [near [address_bit 15] $at 1] B [near [address_bit 14] $at 1] \
    C [near [address_bit 13] $at 1] D [near [address_bit 12] $at 1]] Y]
set middle_zero [gate sg13g2_nor4_1 ${eco_prefix}select_middle_zero $at [list A [near [address_bit 11] $at 1] B [near [address_bit 10] $at 1] \
    C [near [address_bit 9] $at 1] D [near [address_bit 7] $at 1]] Y]
set word_zero [gate sg13g2_nor2_1 ${eco_prefix}select_word_zero $at [list A [near [address_bit 3] $at 1] B [near [address_bit 2] $at 1]] Y]
set lane_valid [gate sg13g2_nand2_1 ${eco_prefix}select_lane_valid $at [list A [near [address_bit 6] $at 1] B [near [address_bit 5] $at 1]] Y]
set mask_offset [gate sg13g2_and4_1 ${eco_prefix}select_mask_offset $at [list A $upper_zero B $middle_zero C $word_zero D $lane_valid] X]
set not_mask [gate sg13g2_nand2_1 ${eco_prefix}select_not_mask $at [list A $mask_offset B [near [address_bit 8] $at 1]] Y]
set decode_bit4 [gate sg13g2_and2_1 ${eco_prefix}select_bit4 $at [list A $bit4 B $not_mask] X]
set moved [move_loads $bit4 $decode_bit4 [list $access_flop [find_cell ${eco_prefix}select_bit4]]]
puts "eco: $moved decode loads of haddr\[4\] moved behind the station mask select"

# Decode a station mask access, as the other registers see it
set at $decode_place
set not_table [gate sg13g2_nor2_1 ${eco_prefix}not_table $at [list A [near $address(12) $at 1] B [near $address(11) $at 1]] Y]
set register_zero [gate sg13g2_nor3_1 ${eco_prefix}register_zero $at [list A [near $address(5) $at 1] B [near $address(1) $at 1] C [near $address(0) $at 1]] Y]
set mask_access_n [gate sg13g2_nand3_1 ${eco_prefix}mask_access_n $at [list A $not_table B $register_zero C [near $address(2) $at 1]] Y]
set busy [gate sg13g2_or2_1 ${eco_prefix}busy $at [list A [near $state0 $at 1] B [near $state1 $at 1]] X]
set mask_read [gate sg13g2_nor2_1 ${eco_prefix}mask_read $at [list A $mask_access_n B $busy] Y]
if {$request_sync_inverted} {
    set request_seen [gate sg13g2_inv_1 ${eco_prefix}request_seen $at [list A [near $request_sync $at 1]] Y]
} else {
    set request_seen [near $request_sync $at 1]
}
set mask_write [gate sg13g2_and4_1 ${eco_prefix}mask_write $at [list A $mask_read B $request_seen C [near $armed $at 1] D $write] X]
set lane_bit0 [gate sg13g2_buf_2 ${eco_prefix}lane_bit0 $at [list A [near $address(3) $at 1]] X]
set lane_bit1 [gate sg13g2_buf_2 ${eco_prefix}lane_bit1 $at [list A [near $address(4) $at 1]] X]
set lane_bit0_n [gate sg13g2_inv_1 ${eco_prefix}lane_bit0_n $at [list A $lane_bit0] Y]
set lane_bit1_n [gate sg13g2_inv_1 ${eco_prefix}lane_bit1_n $at [list A $lane_bit1] Y]
set lane_write(0) [gate sg13g2_and3_1 ${eco_prefix}mask_write_lane0 $at [list A $mask_write B $lane_bit1_n C $lane_bit0_n] X]
set lane_write(1) [gate sg13g2_and3_1 ${eco_prefix}mask_write_lane1 $at [list A $mask_write B $lane_bit1_n C $lane_bit0] X]
set lane_write(2) [gate sg13g2_and3_1 ${eco_prefix}mask_write_lane2 $at [list A $mask_write B $lane_bit1 C $lane_bit0_n] X]

# Show a station mask access to the other registers as a read. The request flop keeps its scan path.
set core_write [gate sg13g2_and2_1 ${eco_prefix}core_write [centre $write_flop] [list A $write B $mask_access_n] X]
set keep [list [find_cell ${eco_prefix}core_write] [find_cell ${eco_prefix}mask_write]]
foreach iterm [load_pins $write] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend keep [$iterm getInst]
    }
}
foreach net [buffer_tree $write] {
    foreach iterm [load_pins $net] {
        if {[[$iterm getMTerm] getName] eq "SCD" && $net ne $write} {
            error "eco: a scan path leaves request_write behind a buffer, at [$iterm getInst] getName]"
        }
    }
}
puts "eco: [move_loads $write $core_write $keep] loads of request_write moved to the core write"

# Buffer the write data once near the register unit, for the three lanes' mask flops
for {set bit 0} {$bit < 4} {incr bit} {
    set mask_data($bit) [gate sg13g2_buf_2 ${eco_prefix}mask_data$bit $at [list A [near $data($bit) $at 1]] X]
}

set ties {}

# Station masks: a scan flop a bit, beside the station's pattern gate at the lane's west end
for {set lane 0} {$lane < 3} {incr lane} {
    set lane_place [centre [[driver_pin [pin_net [find_cell $register_flop(u_lane$lane/tag_2\[0\])] D]] getInst]]
    set lane_reset [gate sg13g2_buf_1 ${eco_prefix}sram_reset_lane$lane $lane_place [list A [near $sram_reset $lane_place 1]] X]
    for {set station 0} {$station < 4} {incr station} {
        set index [expr {4 * $lane + $station}]
        set tag_flop [find_cell $register_flop(u_lane$lane/tag_2\[$station\])]
        set present [pin_net $tag_flop D]
        set pattern_gate [[driver_pin $present] getInst]
        if {![string match sg13g2_or3_* [[$pattern_gate getMaster] getName]]} {
            error "eco: the pattern bit of u_lane$lane station $station comes from [$pattern_gate getName], not an OR of its quality"
        }
        set place [centre $pattern_gate]

        # Mask flop with its synchronous reset and write enable
        set flop_name "$registers.station_mask\[$index\]\$_SDFFE_PP0P_"
        set flop [add_cell netlist $scan_flop $flop_name]
        place_in_fill netlist $flop $place
        set mask($lane,$station) [add_net "$registers.station_mask\[$index\]"]
        hook $flop Q $mask($lane,$station)
        set tie [add_cell netlist sg13g2_tiehi "${flop_name}_tie"]
        place_in_fill netlist $tie $place
        set tie_net [add_net "${flop_name}_high"]
        hook $tie L_HI $tie_net
        hook $flop RESET_B $tie_net
        lappend ties $tie
        set held [gate sg13g2_mux2_1 ${eco_prefix}mask_hold_$index $place [list A0 $mask($lane,$station) A1 $mask_data($station) S $lane_write($lane)] X]
        set next [gate sg13g2_and2_1 ${eco_prefix}mask_next_$index $place [list A $held B $lane_reset] X]
        hook $flop D $next

        # Station pattern gate: present and not masked, for the tag and both fit-table addresses
        set masked [gate sg13g2_nor2b_1 ${eco_prefix}pattern_$index $place [list A $mask($lane,$station) B_N $present] Y]
        set moved [move_loads $present $masked [list [find_cell ${eco_prefix}pattern_$index]]]
        puts "eco: lane $lane station $station pattern gate [plain_name [$pattern_gate getName]], $moved loads moved behind the mask"
        set new_flops($index) $flop
    }
}

# Return the addressed lane's mask to the response, in place of the lane status
for {set bit 0} {$bit < 4} {incr bit} {
    set response_flop [find_cell $register_flop($registers.response_data\[$bit\])]
    set place [centre $response_flop]
    set value [gate sg13g2_mux4_1 ${eco_prefix}mask_value$bit $place \
        [list A0 $mask(0,$bit) A1 $mask(1,$bit) A2 $mask(2,$bit) A3 $mask(2,$bit) S0 $lane_bit0 S1 $lane_bit1] X]
    set response [gate sg13g2_mux2_1 ${eco_prefix}response$bit $place [list A0 [pin_net $response_flop D] A1 $value S [near $mask_read $place 1]] X]
    hook $response_flop D $response
}

puts "eco: netlist edited, [llength $added_cells] cells added"
check_placement -verbose
write_db $env(STAGE_OUTPUT)_netlist.odb

# Stitch each mask flop into the scan chain of its nearest clk register, ahead of it
set scan_enable [[$block findBTerm scan_en] getNet]
foreach index [lsort -integer [array names new_flops]] {
    set flop $new_flops($index)
    set place [centre $flop]
    set nearest NULL
    set nearest_distance 1e9
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $scan_flop || $inst in $added_cells} {
            continue
        }
        set gap [distance [centre $inst] $place]
        if {$gap < $nearest_distance && [clock_port $inst] eq "clk"} {
            set nearest $inst
            set nearest_distance $gap
        }
    }
    set chain_net [pin_net $nearest SCD]
    hook $flop SCD $chain_net
    hook $nearest SCD [pin_net $flop Q]
    hook $flop SCE [near $scan_enable $place 1]
    record scan stitched "[plain_name [$flop getName]]\tahead of\t[plain_name [$nearest getName]]"
    puts [format "eco: %s stitched ahead of %s, %.0f um away" [plain_name [$flop getName]] [plain_name [$nearest getName]] $nearest_distance]
}

# Hang each mask flop on the nearest leaf of its lane's ungated clock tree that has fanout to spare
# and no macro among its sinks, within reach of a leaf's own wires
set leaf_reach 120.0
proc clock_tree_nets {lane} {
    lmap net [$::block getNets] {
        if {[string match "clknet_*_clock_lane${lane}_registers_net" [$net getName]]} { set net } else { continue }
    }
}
proc drives_macro {net} {
    foreach iterm [load_pins $net] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            return 1
        }
    }
    return 0
}
set unclocked {}
foreach index [lsort -integer [array names new_flops]] {
    set flop $new_flops($index)
    set place [centre $flop]
    set lane [expr {$index / 4}]
    set best NULL
    set best_distance $leaf_reach
    foreach net [clock_tree_nets $lane] {
        if {![string match clknet_leaf_* [$net getName]] || [llength [load_pins $net]] >= $clock_cluster_size || [drives_macro $net]} {
            continue
        }
        set gap [distance [centre [[driver_pin $net] getInst]] $place]
        if {$gap < $best_distance} {
            set best $net
            set best_distance $gap
        }
    }
    if {$best eq "NULL"} {
        dict lappend unclocked $lane $flop
        continue
    }
    hook $flop CLK $best
    record clock sink "[plain_name [$flop getName]]\t[$best getName]"
    puts [format "eco: %s clocked from %s, %d sinks, leaf buffer %.0f um away" [plain_name [$flop getName]] [$best getName] \
        [llength [load_pins $best]] $best_distance]
}

# Give the mask flops that no leaf reaches a leaf buffer of their own, beside the lane's leaves: on
# the nearest net that drives only leaf buffers and has fanout to spare, of the same master, so that
# the new leaf keeps the clock's polarity and the depth of its neighbours
dict for {lane flops} $unclocked {
    set places [lmap flop $flops { centre $flop }]
    set place [list [expr {[tcl::mathop::+ {*}[lmap p $places { lindex $p 0 }]] / [llength $places]}] \
        [expr {[tcl::mathop::+ {*}[lmap p $places { lindex $p 1 }]] / [llength $places]}]]
    set best NULL
    set best_distance 1e9
    foreach net [clock_tree_nets $lane] {
        if {[string match clknet_leaf_* [$net getName]] || [llength [load_pins $net]] >= $clock_cluster_size} {
            continue
        }
        set leaf_masters {}
        foreach iterm [load_pins $net] {
            set output [lindex [lmap pin [[$iterm getInst] getITerms] { if {[$pin isOutputSignal]} { set pin } else { continue } }] 0]
            if {$output eq "" || [$output getNet] eq "NULL" || ![string match clknet_leaf_* [[$output getNet] getName]]} {
                set leaf_masters {}
                break
            }
            lappend leaf_masters [[[$iterm getInst] getMaster] getName]
        }
        set leaf_masters [lsort -unique $leaf_masters]
        if {[llength $leaf_masters] != 1} {
            continue
        }
        set gap [nearest_pin $net $place]
        if {$gap < $best_distance} {
            set best $net
            set best_distance $gap
            set leaf_master $leaf_masters
        }
    }
    if {$best eq "NULL"} {
        error "eco: no branch of lane $lane's clock tree takes one more leaf"
    }
    set leaf_output [lindex [lmap mterm [[[ord::get_db] findMaster $leaf_master] getMTerms] {
        if {[$mterm getIoType] eq "OUTPUT"} { $mterm getName } else { continue } }] 0]
    set leaf_net [gate $leaf_master ${eco_prefix}clock_leaf_lane$lane $place [list A $best] $leaf_output]
    foreach flop $flops {
        hook $flop CLK $leaf_net
        record clock sink "[plain_name [$flop getName]]\t[$leaf_net getName]"
    }
    puts [format "eco: %d mask flops of lane %d clocked from a new %s on %s, %.0f um away" [llength $flops] $lane $leaf_master \
        [$best getName] $best_distance]
}

# Check the chains: each from a scan input to a scan output, on one clock, within the limit
foreach port [$block getBTerms] {
    if {![string match "scan_out*" [$port getName]]} {
        continue
    }
    set net [$port getNet]
    set length 0
    set clocks {}
    while {![string match "scan_in*" [lindex [lmap bterm [$net getBTerms] { $bterm getName }] 0]]} {
        set driver [driver_pin $net]
        if {$driver eq "NULL"} {
            error "eco: chain of [$port getName] breaks at [$net getName]"
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] getName] eq $scan_flop} {
            incr length
            lappend clocks [clock_port $inst]
            set net [pin_net $inst SCD]
        } else {
            set net [clock_input_net $inst]
        }
        if {$net eq "NULL"} {
            error "eco: chain of [$port getName] breaks at [$inst getName]"
        }
    }
    if {[llength [lsort -unique $clocks]] != 1 || $length > $scan_chain_limit} {
        error "eco: chain of [$port getName] holds $length registers on [lsort -unique $clocks]"
    }
    dict set chain_lengths [$port getName] $length
}
puts "eco: chain lengths [lsort -integer -unique [dict values $chain_lengths]], [tcl::mathop::+ {*}[dict values $chain_lengths]] registers in all"

# Buffer the new long nets, leaving every existing cell and net as it is
global_connect
estimate_parasitics -placement
hold_existing
foreach tie $ties {
    $tie setDoNotTouch 1
}
foreach inst $added_cells {
    $inst setPlacementStatus LOCKED
}
repair_design -slew_margin $slew_margin
foreach inst $added_cells {
    $inst setPlacementStatus PLACED
}
set repaired {}
foreach inst [$block getInsts] {
    if {![$inst isDoNotTouch] && $inst ni $added_cells} {
        lappend repaired $inst
    }
}
release_existing

# Place the cells that repair resized or moved again, then the new buffers
foreach inst $added_cells {
    if {[info exists placed_at([$inst getName])] && [changed_by_repair $inst]} {
        record repair changed "[plain_name [$inst getName]]\t[[$inst getMaster] getName]\t[$inst getLocation]"
        place_again repair $inst
    }
}
foreach inst $repaired {
    lappend added_cells $inst
    record repair added [plain_name [$inst getName]]
    place_in_fill repair $inst [centre $inst]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
            lappend touched_nets [$iterm getNet]
        }
    }
}
puts "eco: repair added [llength $repaired] buffers on the new nets"
global_connect
check_placement -verbose
write_db $env(STAGE_OUTPUT)_placed.odb

# Route what changed
route_touched route
write_db $env(STAGE_OUTPUT).odb
write_def $env(STAGE_OUTPUT).def
close $record_channel
puts "eco: written to $env(STAGE_OUTPUT).odb after [expr {[clock seconds] - $started}] s"

# Report the wiring and the timing on extracted wires
drt::check_drc -output_file $reports/drc.rpt
set channel [open $reports/drc.rpt]
set routing_violations [regexp -all {violation type:} [read $channel]]
close $channel
puts "eco: $routing_violations routing violations, [check_antennas -report_file $reports/antenna.rpt] antenna violations, [count_wiring_faults] wiring faults"
read_extracted_wires
report_slack extracted
