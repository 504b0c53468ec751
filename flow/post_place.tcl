# ==============================================================================
# post_place.tcl -- supply pins of placement's new cells
# ==============================================================================

# Repair buffers and the scan lockup cells join VDD and VSS here, by the
# rules that the power grid step stored in the database.
global_connect

# The tree step's inverter repair stops on a dont_touch cell (ODB-0370), so
# the forwarded-clock delay cells are released once placed.
unset_dont_touch [get_cells -hierarchical *u_fwd_clk.u_delay]
