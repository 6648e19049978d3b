read_db $::env(PLACED_DB)
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_sdc $::env(CHECK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set failures {}

# CONSTRAINTS
if {![check_setup -verbose]} {
    lappend failures "constraints leave ports or endpoints untimed"
}

# MACROS
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend failures "[$inst getName] lies outside the die"
    }
    if {![$inst isFixed]} {
        lappend failures "[$inst getName] is not fixed"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "[$inst getName] overlaps [$other getName]"
        }
    }
    lappend macros $inst
}
if {[catch {check_placement -verbose} message]} {
    lappend failures "illegal placement: $message"
}

# SUPPLIES
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend failures "[$inst getName]/[[$iterm getMTerm] getName] has no supply"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "$net grid: $message"
    }
}

# TIMING
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

if {[llength $failures]} {
    foreach failure [lrange $failures 0 19] {
        puts "FAIL $failure"
    }
    error "placement check: [llength $failures] failures"
}
puts "placement check passed"
