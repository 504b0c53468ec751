# ==============================================================================
# pre_route.tcl -- fill and decap cells ahead of detailed routing
# ==============================================================================

# Decap cells placed after routing can break M1.b against the wires, while the
# router keeps clear of cells already in place. They carry much of the die's
# GatPoly and Activ density, so they stay, placed here instead.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
