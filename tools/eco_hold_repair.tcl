# HOLD REPAIR OF THE RELEASE 1.1 ECO
# Sourced by eco/layout.tcl at the top level, after the extraction, with
# setup_before set there. Only the ends under the target get cells, and no
# cell of the start database moves, which the frozen placement requires.
repair_timing -hold -hold_margin $::env(ECO_HOLD_TARGET) -setup_margin $setup_before \
    -hold_missed_only -skip_cell_moves -verbose
