# Scan flop swap

source $flow/scan.tcl

# Find the registers of the scanned clocks; the TAP and its network on jtag_tck stay as they are
set scan_master [[ord::get_db] findMaster $scan_flop]
set scan_enable [[$block findBTerm scan_en] getNet]
set registers [registers_by_clock $scan_flop_from]
dict for {clock members} $registers {
    puts "scan swap: [llength $members] registers on '$clock'"
}
if {[dict exists $registers ""]} {
    error "scan swap: no clock port found behind [llength [dict get $registers {}]] registers, such as [[lindex [dict get $registers {}] 0] getName]"
}

# Replace each by the scan flop of the same name and wiring, with its enable on scan_en
set swapped 0
foreach clock [dict keys $scan_chains] {
    foreach inst [dict get $registers $clock] {
        set name [$inst getName]
        set wiring {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
                lappend wiring [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block $scan_master $name]
        foreach {pin net} $wiring {
            [$scan_inst findITerm $pin] connect $net
        }
        [$scan_inst findITerm SCE] connect $scan_enable
        incr swapped
    }
}
puts "scan swap: $swapped registers swapped to $scan_flop"
