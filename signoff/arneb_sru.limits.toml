# Arneb-SRU two-line SHDSL regenerator, standalone die in IHP SG13G2.
# Figures are the specification's: clocks, port budgets, layers, drop and size.

kind = "block"
kit = "ihp-sg13g2"
cells = 66000                          # ceiling: twice the planned 33,000 cells

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

[limits]
ir_drop_pct = 3.0                      # static drop on each rail

[routing]
top_layer = "Metal5"                   # signals on Metal1 to Metal5
top_supply_layer = "TopMetal2"         # ring and grid on TopMetal1 and TopMetal2

[decks]
density = true                         # filled die

# ---------------------------------------------------------------- clocks
# Scan shift runs every register from the core_clk pad at 25 MHz.
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = ["rxa_clk", "rxb_clk"]
modes = ["func"]
period_ns = 10.1725
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = ["tx_clk"]
modes = ["func"]
period_ns = 20.206
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = ["spi_sck"]
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.225]

# ---------------------------------------------------------------- ports
# AFE receive lanes and frame strobes, timed at our pins against the forwarded clock.
[[timing.port]]
name = ["rxa_data*", "rxa_frame", "rxb_data*", "rxb_frame"]
modes = ["func"]
input_ns = [4.6, 5.6]
against = "pin"

# AFE transmit lanes and frame strobes, timed against the forwarded clock at its pin, into the board load.
[[timing.port]]
name = ["txa_data*", "txa_frame", "txb_data*", "txb_frame"]
modes = ["func"]
output_ns = [-3.0, 8.0]
load_ff = 10000.0
against = "pin"

[[timing.port]]
name = ["txa_clk", "txb_clk"]
modes = ["func"]
load_ff = 10000.0

# SPI slave, timed at our pins against spi_sck.
[[timing.port]]
name = ["spi_mosi", "spi_cs_n"]
modes = ["func"]
input_ns = [0.0, 20.0]
against = "pin"

[[timing.port]]
name = ["spi_miso"]
modes = ["func"]
output_ns = [0.0, 25.0]
against = "pin"

# ---------------------------------------------------------------- goals
# Throughput: the workload run prints 'FIGURE symbol_cycles N', the most core_clk
# cycles that either line's symbol frame took.
[[goal]]
figure = "bench_symbol_cycles"
max = 172

# Regeneration latency: the workload run prints 'FIGURE regen_symbols N', the
# longest delay from one line's receive pins to the other line's transmit pins,
# in symbol periods.
[[goal]]
figure = "bench_regen_symbols"
max = 36

# Outline of the RTL with the echo replica's re-phase: its netlist's cells (flops
# at scan area) and the six SRAMs over a core at 52% utilization, plus 340 um a
# side for the seal ring, bond pads, I/O cells and core ring, gives a die of
# 2,785 x 2,616 um.
[[goal]]
figure = "die_area_um2"
max = 7.29e6
