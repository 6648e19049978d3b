source $::env(FLOW_DIR)/pins.tcl
source $::env(FLOW_DIR)/scan_swap.tcl
source $::env(FLOW_DIR)/chain_banks.tcl
