set branch_nets {}
foreach net [[ord::get_db_block] getNets] {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [regexp {^clock_(root|branch_\d+_\d+)$} [[$driver getInst] getName]]} {
        lappend branch_nets [$net getName]
    }
}
if {![llength $branch_nets]} {
    utl::error FLW 970 "No clock trunk branch nets found."
}

# The trunk's branch runs, the nets that the root and branch buffers drive,
# stay on M6 and M7 as the clock plan draws them. The taps' nets to their
# group heads are left to the router.
set_net_routing -layers M6-M7 [get_nets $branch_nets]
utl::info FLW 971 "[llength $branch_nets] clock trunk nets kept on M6 and M7."
