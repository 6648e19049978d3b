set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# SWAP
# Every register becomes the SDFH of the same drive and threshold, which has
# QN like DFFHQN. swapMaster refuses masters with other pins, so each flop is
# rebuilt under its own name on the same nets.
set swapped 0
set unswapped {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive flavour]} {
        set name [$inst getName]
        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_$flavour"]
        set flop [odb::dbInst_create $block $scan_master $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$flop findITerm $pin] connect $net
            }
        }
        # The repair after global placement builds scan_en's buffer tree.
        [$flop findITerm SE] connect $scan_enable
        incr swapped
    } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
        lappend unswapped "[$inst getName] ($master)"
    }
}

if {[llength $unswapped]} {
    utl::error FLW 902 "Registers without a scan twin: [join [lrange $unswapped 0 9] {, }]"
}
utl::info FLW 903 "Scan swap: $swapped registers now SDFH."
