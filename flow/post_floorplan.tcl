source $::env(FLOW_DIR)/pins.tcl
source $::env(FLOW_DIR)/scan_swap.tcl
source $::env(FLOW_DIR)/chain_banks.tcl

# A later release takes the chain flops' places from a reference layout.
if {[info exists ::env(CHAIN_REFERENCE)] && $::env(CHAIN_REFERENCE) ne ""} {
    source $::env(FLOW_DIR)/chain_reference.tcl
    chain_reference_place
}
