read_db $::env(LAYOUT_DB)

# taps, fillers and decaps have no signal pins and carry no logic
set physical_only {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
        }
        if {$signals == 0} { lappend physical_only [$master getName] }
    }
}

write_verilog -remove_cells $physical_only $::env(LAYOUT_NETLIST)
