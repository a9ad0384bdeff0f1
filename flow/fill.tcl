# ======================================================================
# fill.tcl
# Filler and decap cells ahead of detailed routing
# ======================================================================

# Decap cells placed after routing can come too close to its wires, so
# every gap is filled before the router starts and the router sees them
filler_placement $::env(FILL_CELLS)
check_placement -verbose
