read_db $::env(PLACED_DB)

# PHYSICAL CELLS
# Taps and other cells without a signal pin hold no logic. They are left out
# here, so that the check can fail on any instance that it drops.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signal_pins 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signal_pins
            }
        }
        if {!$signal_pins} {
            lappend physical [$master getName]
        }
    }
}

write_verilog -remove_cells $physical $::env(PLACED_NETLIST)
