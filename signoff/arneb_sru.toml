# ==============================================================================
# arneb_sru.toml: sign-off configuration of the Arneb-SRU die
# ==============================================================================
include = "signoff/arneb_sru.limits.toml"
design = "design.json"
patience = 4

# The flow's build folder; another run is judged with -D flow=build/NAME.
[vars]
flow = "build/flow"

[files]
synth = "$flow/orfs/results/ihp-sg13g2/arneb_sru/base/1_2_yosys.v"
odb   = "$flow/orfs/results/ihp-sg13g2/arneb_sru/base/6_final.odb"
gds   = "$flow/orfs/results/ihp-sg13g2/arneb_sru/base/6_final_filled.gds"

# ------------------------------------------------------------------ decks
# The kit's extra rule set is left out, as a release of this size does. On the
# r07 layout one of its six parts alone ran for 3.2 hours.
[decks]
extra_rules = false

# ------------------------------------------------------------------ corners
# The pad cells' Liberty joins each locked corner.
[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ------------------------------------------------------------------ modes
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------ macros
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# ------------------------------------------------------------------ ports
# The VCXO control feeds the board's loop filter, which no clock samples: only
# its density counts, and the tree's latency is common to every bit. The
# requirements give it no budget. Pads are timed at their pins (the locked
# limits leave no room to count from the mean register arrival), so the
# specification gives vcxo_ctrl a clock-to-output time of 2.0 ns to one
# core_clk period plus 2.0 ns from the clock's edge at its pin: about one
# period from the launch register's own edge, whose tree latency is 2.3 to
# 2.6 ns at slow.
[[timing.port]]
name      = ["vcxo_ctrl"]
modes     = ["func"]
output_ns = [-2.0, -2.0]
load_ff   = 10000.0

# The SPI host's data input. The tri-state pad's tables end at 10 pF on its
# pin, 0.25 pF of which is the pad's own, so the board load is 9.74 pF.
[[timing.port]]
name    = ["spi_miso"]
modes   = ["func", "shift"]
load_ff = 9740.0

# Test controls are static in operation and set by the tester before a shift.
[[timing.port]]
name     = ["test_mode", "scan_en", "scan_in*"]
modes    = ["func"]
input_ns = [0.0, 16.0]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 16.0]
load_ff   = 10000.0

# The tester drives and strobes every pin within 40% of the 40 ns shift period.
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]
load_ff   = 10000.0

# ------------------------------------------------------------------ pads
# Every output drives the board's 10 pF, above the Liberty limit of the pad
# cells at slow (0.661 pF for the 4 mA cell, 2.095 pF for the 16 mA output and
# 2.215 pF for the 16 mA tri-state cell; 1.11 / 4.21 / 4.21 pF at typical and
# 1.69 / 6.50 / 6.50 pF at fast), while their
# delay tables reach 10 pF and beyond.
[[timing.macro_pin]]
name = ["u_pad_txa_clk/pad", "u_pad_txa_data0/pad", "u_pad_txa_data1/pad", "u_pad_txa_frame/pad",
        "u_pad_txb_clk/pad", "u_pad_txb_data0/pad", "u_pad_txb_data1/pad", "u_pad_txb_frame/pad",
        "u_pad_spi_miso/pad", "u_pad_vcxo_ctrl/pad",
        "u_pad_scan_out0/pad", "u_pad_scan_out1/pad", "u_pad_scan_out2/pad", "u_pad_scan_out3/pad"]
reason = "board load of 10 pF on each output pad, inside the pad's delay tables but above its Liberty max_capacitance"

# ------------------------------------------------------------------ goals
# Power at the workload, typical corner: release 1.2 recovers 29% of release
# 1.1's 182.6 mW, mostly in the clock tree and the flops' clock pins.
[[goal]]
figure = "power_mw"
max = 130

# ------------------------------------------------------------------ scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and lockup latches are added after synthesis"

# Bit 0 of the slicer's decision has no reset and loads a constant 1, so
# synthesis ties it off, and its undefined value before the first decision
# is lost. The two registers that load it (the DPLL's d_now[0] and the echo
# canceller's decisions[24]) then rest on the random runs.
[[retimed]]
registers = ["u_core.u_line_a.d_ext[0]", "u_core.u_line_b.d_ext[0]"]
reason    = "synthesis ties the slicer's constant decision bit 0, which has no reset, to 1"

# ------------------------------------------------------------------ coverage
[[coverage.exclude]]
module = "sru_echo_engine"
text   = ["error_fresh ? {error_next, 15'd0} : '0"]
reason = "every frame that starts the echo pass also starts the equalizer, whose decision comes before cycle 66, and both far-end errors are taken within 101 cycles, so error_fresh is always set when the error is taken in cycle 167"

# ------------------------------------------------------------------ structure
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to the next"

# ------------------------------------------------------------------ crossings
[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_clk_rst.tick_toggle", "u_core.u_ctrl.ack_toggle", "u_core.u_spi.req_toggle",
          "u_core.u_line_a.rxovf_toggle", "u_core.u_line_a.txunf_toggle",
          "u_core.u_line_b.rxovf_toggle", "u_core.u_line_b.txunf_toggle",
          "u_core.u_line_a.u_rx_fifo.rd_gray", "u_core.u_line_a.u_rx_fifo.wr_gray",
          "u_core.u_line_a.u_tx_fifo.rd_gray", "u_core.u_line_a.u_tx_fifo.wr_gray",
          "u_core.u_line_b.u_rx_fifo.rd_gray", "u_core.u_line_b.u_rx_fifo.wr_gray",
          "u_core.u_line_b.u_tx_fifo.rd_gray", "u_core.u_line_b.u_tx_fifo.wr_gray"]
reason = "event toggles and Gray FIFO pointers, each into a two-flop synchronizer"

# A pointer's top bit is the same in Gray and binary code, and synthesis keeps
# one register for both, which the netlist names after the binary pointer.
[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_line_a.u_rx_fifo.rd_bin[3]", "u_core.u_line_a.u_rx_fifo.wr_bin[3]",
          "u_core.u_line_a.u_tx_fifo.rd_bin[3]", "u_core.u_line_a.u_tx_fifo.wr_bin[3]",
          "u_core.u_line_b.u_rx_fifo.rd_bin[3]", "u_core.u_line_b.u_rx_fifo.wr_bin[3]",
          "u_core.u_line_b.u_tx_fifo.rd_bin[3]", "u_core.u_line_b.u_tx_fifo.wr_bin[3]"]
reason = "top bit of a FIFO pointer, equal in Gray and binary code, into the pointer's two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["u_core.u_clk_rst.u_core_rst.u_sync.q", "u_core.u_clk_rst.u_line_a_rst.u_sync.q",
          "u_core.u_clk_rst.u_line_b_rst.u_sync.q", "u_core.u_clk_rst.u_rxa_chip_rst.u_sync.q",
          "u_core.u_clk_rst.u_rxa_rst.u_sync.q", "u_core.u_clk_rst.u_rxb_chip_rst.u_sync.q",
          "u_core.u_clk_rst.u_rxb_rst.u_sync.q", "u_core.u_clk_rst.u_tx_chip_rst.u_sync.q",
          "u_core.u_clk_rst.u_tx_rst.u_sync.q", "u_core.u_ctrl.soft_reset"]
reason = "a domain's reset, or a soft reset bit, asserts the far side's reset synchronizer and is released through its stages"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core.u_clk_rst.u_core_rst.u_sync.*", "u_core.u_clk_rst.u_line_a_rst.u_sync.*",
          "u_core.u_clk_rst.u_line_b_rst.u_sync.*", "u_core.u_clk_rst.u_rxa_chip_rst.u_sync.*",
          "u_core.u_clk_rst.u_rxa_rst.u_sync.*", "u_core.u_clk_rst.u_rxb_chip_rst.u_sync.*",
          "u_core.u_clk_rst.u_rxb_rst.u_sync.*", "u_core.u_clk_rst.u_tx_chip_rst.u_sync.*",
          "u_core.u_clk_rst.u_tx_rst.u_sync.*"]
reason = "the chip reset asserts every reset synchronizer at once and is released through its stages"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_core.u_spi.*"]
reason = "the SPI registers are reset by rst_n directly, and a frame that clocks a bit while rst_n is low is disarmed and makes no request, so a release that meets an spi_sck edge loses only that frame"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_line_a.u_rx_fifo.mem", "u_core.u_line_b.u_rx_fifo.mem",
          "u_core.u_line_a.u_tx_fifo.mem", "u_core.u_line_b.u_tx_fifo.mem"]
reason = "FIFO words, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_spi.req_addr", "u_core.u_spi.req_wdata", "u_core.u_spi.req_write",
          "u_core.u_ctrl.rd_data"]
reason = "SPI request and read data, held while their toggle crosses and read only after the synchronized toggle"
