# The flow repairs hold on rst_n for the shift mode, where the tester drives
# it as a synchronous input.
set ::flow_times_reset_hold 1
source constraints/kangaroo_csi_func.sdc

# The flow leaves scan_en free so that the scan hops into gated registers are
# timed and get hold repair. Sign-off holds it by case analysis in each mode.
unset_case_analysis [get_ports scan_en]

# test_mode is left free as well, so that the reset pin's bypass into the
# reset tree, live only in shift mode, gets hold repair too.
unset_case_analysis [get_ports test_mode]
