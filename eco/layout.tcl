# LIBRARIES AND START DATABASE
define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(ECO_START_DB)
set block [ord::get_db_block]

# CONSTRAINTS
# The functional constraints of the patched copy. As in the flow's own
# constraints, scan_en and test_mode stay free, so that hold is repaired on
# the shift paths and on the reset bypass too.
set ::clock_tree_built 1
set ::flow_times_reset_hold 1
source $::env(ECO_FUNC_SDC)
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PROJECT_DIR)/flow/rc.tcl
source $::env(PLATFORM_DIR)/fastroute.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Both corners read the same extraction, since the kit has one set of rules.
proc extract {spef} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    read_spef -corner slow $spef
    read_spef -corner fast $spef
}

proc slack {scene side} {
    sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]
}

proc report_state {label} {
    utl::info FLW 970 [format "%s: setup %.1f ps at SS, hold %.1f ps at FF and %.1f ps at SS, %d slew, %d capacitance, %d fanout violations." \
        $label [slack slow max] [slack fast min] [slack slow min] \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
}

# Endpoints under the hold target at FF, to show what the repair faces.
proc report_hold_endpoints {label target} {
    set counts [dict create]
    foreach bound {0 5 10 15 20} {
        dict set counts $bound 0
    }
    set paths [find_timing_paths -path_delay min -scenes fast -group_path_count 100000 -endpoint_path_count 1 -slack_max $target]
    foreach path $paths {
        set slack [sta::time_sta_ui [$path slack]]
        foreach bound {0 5 10 15 20} {
            if {$slack < $bound} {
                dict incr counts $bound
            }
        }
    }
    utl::info FLW 971 "$label: [llength $paths] endpoints under $target ps at FF; under 0/5/10/15/20 ps: [dict values $counts]."
}

extract $::env(ECO_SPEF)
report_state "Release 1.0 routed design"
set setup_before [slack slow max]
report_hold_endpoints "Release 1.0 routed design" $::env(ECO_HOLD_TARGET)

# SNAPSHOT
# Masters, places and pins of every cell before the edits, to find the nets
# whose wiring the edits invalidate.
proc cell_state {inst} {
    list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] {expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}}]
}
remove_fillers
set cells {}
foreach inst [$block getInsts] {
    dict set cells [$inst getName] [cell_state $inst]
}
set pins {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set pins [$net getName] [net_pins $net]
}

# HOLD
# Hold is repaired at FF on the extracted parasitics, only at the ends under
# the target. No hold buffer may take setup slack below what the routed
# design had, so that no setup margin is given away.
global_route -start_incremental
utl::info FLW 975 "Hold repair to $::env(ECO_HOLD_TARGET) ps, keeping setup at [format %.1f $setup_before] ps or more."
source $::env(ECO_HOLD_REPAIR_TCL)

# REPORT VALID GATE
# rpt_tvalid leaves through its output buffer. The gate goes in front of that
# buffer. Its rst_n comes from a buffer of its own beside the pin's input
# buffer, so that the long wire to the gate adds no load to the path into
# the reset synchronizer, and each port still sees one buffer.
proc port_net {name} {
    return [[$::block findBTerm $name] getNet]
}
proc pins_of {net direction} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq $direction} {
            lappend found $iterm
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 972 "[$net getName] has [llength $found] pins of direction $direction, one buffer was expected."
    }
    lindex $found 0
}
proc new_cell {master name near} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    $inst setLocation {*}[$near getLocation]
    $inst setPlacementStatus PLACED
    return $inst
}

set valid_buffer [[pins_of [port_net rpt_tvalid] OUTPUT] getInst]
set reset_buffer [[pins_of [port_net rst_n] INPUT] getInst]
set offer_net [[$valid_buffer findITerm A] getNet]
set reset_net [[$reset_buffer findITerm Y] getNet]

set gate [new_cell $::env(ECO_GATE_CELL) rpt_tvalid_reset_gate $valid_buffer]
set branch [new_cell $::env(ECO_BRANCH_CELL) rpt_tvalid_reset_branch $reset_buffer]
set gated_net [odb::dbNet_create $block rpt_tvalid_gated]
set branch_net [odb::dbNet_create $block rpt_tvalid_reset]
[$valid_buffer findITerm A] disconnect
[$valid_buffer findITerm A] connect $gated_net
[$branch findITerm A] connect $reset_net
[$branch findITerm Y] connect $branch_net
[$gate findITerm A] connect $offer_net
[$gate findITerm B] connect $branch_net
[$gate findITerm Y] connect $gated_net
utl::info FLW 974 "Gate [$gate getName] between [$offer_net getName] and [$valid_buffer getName], with rst_n from [$reset_net getName] through [$branch getName]."

# LEGALIZE
# Unchanged cells are locked while the new and resized ones find sites.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [dict get $cells $name] eq [cell_state $inst]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    } else {
        lappend changed $inst
    }
}
detailed_placement
set moved 0
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
    set name [$inst getName]
    if {[dict exists $cells $name] && [lrange [dict get $cells $name] 1 end] ne [lrange [cell_state $inst] 1 end]} {
        incr moved
    }
}
utl::info FLW 977 "ECO: $moved cells of the start database moved."

# TOUCHED NETS
# Nets of changed cells, and nets that gained or lost pins, lose their wires
# and are routed again.
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name] || [dict get $cells $name] ne [cell_state $inst]} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] $net
            }
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $pins $name] || [dict get $pins $name] ne [net_pins $net]} {
        dict set touched $name $net
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
utl::info FLW 976 "ECO: [llength $changed] cells changed or added, [dict size $touched] nets routed again."
global_route -end_incremental

# ROUTE AND FILL
# The database and DEF are written before the last extraction.
detailed_route -output_drc $::env(ECO_DRC_REPORT) -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(ECO_OUTPUT_DB)
write_def $::env(ECO_OUTPUT_DEF)
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL_NAME)] $::env(ECO_OUTPUT_NETLIST)

extract $::env(ECO_SPEF)
report_state "After the ECO"
report_hold_endpoints "After the ECO" $::env(ECO_HOLD_TARGET)
report_checks -from [get_ports rst_n] -to [get_ports rpt_tvalid] -path_delay max -scenes slow -digits 1
report_checks -from [get_ports rst_n] -to [get_ports rpt_tvalid] -path_delay min -scenes fast -digits 1
