# LIBRARIES
# Kit cells and memory macros stay instances, compared by their Liberty
# function or at their pins.
foreach lib $env(LOWER_LIBS) {
    yosys read_liberty -lib $lib
}

# DESIGN
set parameters {}
foreach pair $env(LOWER_PARAMETERS) {
    lappend parameters -G $pair
}
yosys read_slang {*}$parameters --top $env(LOWER_TOP) {*}$env(LOWER_FILES)
yosys hierarchy -top $env(LOWER_TOP)

# A release 1.1 module that lacks a port of its 2.0 version gets it as an
# unread input, so that both sides have the same ports.
foreach port $env(LOWER_ADDED_INPUTS) {
    yosys add -input $port 1
}

# GATES
yosys proc
yosys chformal -remove
yosys flatten
yosys opt
yosys memory_map
yosys techmap
yosys opt_clean

# The checker refuses x and undriven nets. Register arrays written under an
# enable leave x on the write data and address while the write is off, and
# reads past the end of an array (csi_mgs, csi_report) are undriven. Both
# sides get 0 there.
yosys setundef -undriven -zero

yosys write_verilog -noattr -noexpr $env(LOWER_OUT)
yosys tee -q -o $env(LOWER_OUT).stat stat
