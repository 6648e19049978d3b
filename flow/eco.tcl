define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(ECO_INPUT_DB)
set block [ord::get_db_block]

set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_DIR)/rc.tcl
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

proc negative_slack {scene side} {
    sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]
}

proc violations {} {
    dict create \
        setup [slack slow max] setup_tns [negative_slack slow max] \
        hold [expr {min([slack fast min], [slack slow min])}] \
        hold_fast [slack fast min] hold_tns [negative_slack fast min] hold_slow [slack slow min] \
        slew [sta::max_slew_violation_count] \
        capacitance [sta::max_capacitance_violation_count] \
        fanout [sta::max_fanout_violation_count]
}

proc report_state {label state} {
    utl::info FLW 960 [format "%s: setup %.1f ps (TNS %.1f) at SS, hold %.1f ps (TNS %.1f) at FF and %.1f ps at SS, %d slew, %d capacitance, %d fanout violations." \
        $label [dict get $state setup] [dict get $state setup_tns] [dict get $state hold_fast] [dict get $state hold_tns] \
        [dict get $state hold_slow] [dict get $state slew] [dict get $state capacitance] [dict get $state fanout]]
}

# CHECK
# The ECO acts only on violations below the targets, which are 0 unless a
# run asks for more. Otherwise the routed design stays exactly as it is.
extract $::env(ECO_SPEF)
set before [violations]
report_state "Routed design" $before
set setup_target $::env(ECO_SETUP_TARGET)
set hold_target $::env(ECO_HOLD_TARGET)
set needs_setup [expr {[dict get $before setup] < $setup_target}]
set needs_hold [expr {[dict get $before hold] < $hold_target}]
set needs_design [expr {[dict get $before slew] + [dict get $before capacitance] + [dict get $before fanout] > 0}]
if {!$needs_setup && !$needs_hold && !$needs_design} {
    utl::info FLW 961 "ECO: nothing to repair."
    exit 0
}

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

# REPAIR
# Sizing and buffering on the extracted parasitics, then hold with the flow's
# margin. Unchanged cells are locked while the new and resized ones are
# legalized.
global_route -start_incremental
if {$needs_design} {
    repair_design
}
if {$needs_setup} {
    repair_timing -setup -setup_margin [expr {max($setup_target, $::env(SETUP_SLACK_MARGIN))}] -skip_pin_swap
}
if {$needs_hold || $needs_setup} {
    repair_timing -hold -hold_margin [expr {max($hold_target, $::env(HOLD_SLACK_MARGIN))}]
}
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
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}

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
utl::info FLW 962 "ECO: [llength $changed] cells changed or added, [dict size $touched] nets routed again."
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
report_state "After the ECO" [violations]
