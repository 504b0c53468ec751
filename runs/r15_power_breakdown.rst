==========================
r15: power at the workload
==========================

The power check of run r15, the ``make signoff`` of commit c0907c0 that is
release 1.1, gives 182.6 mW at the typical corner (typ_1p20V_25C, func mode)
with the activity of the bench run workload (1.37 ms of simulated time). This
record splits that figure by cell class, by unit and by how often the flops
load. The tables are the output of the following command on r15's sign-off
folder, which took 23 s::

   python3 flow/power_groups.py build/signoff/arneb_sru

The script reads the check's per-instance power (power/instances.tsv), the
workload's pin activity (activity/activity.tcl), the netlist that the
sign-off exports from the final database (layout/final.v) and the check's
figures (report.json). Nothing was timed or simulated again.

Power check
===========

The check gives its figures as these lines of report.json::

   "power_mw": 182.64954918463621,
   "internal_power_mw": 131.69676170268792,
   "switching_power_mw": 50.87306873824631,
   "leakage_power_mw": 0.07971689504072607,
   "clock_power_mw": 71.80091357604579,
   "sequential_power_mw": 45.74872249041917,
   "combinational_power_mw": 9.216490709657359,
   "macro_power_mw": 29.759497701888904,
   "pad_power_mw": 26.1239247065855,

Its items and note read::

   annotated: 100 % (at least 95), of 310047 pins
   total: 182.6 mW on the run test=workload, mode func, corner typ_1p20V_25C
   activity comes from a run without cell delays, so glitch power is left out

The script prints the same figures in the following table::

   Power check figures (report.json)
   =================================
   power check: pass
   annotated: pass, 100 % (at least 95), of 310047 pins
   total: pass, 182.6 mW on the run test=workload, mode func, corner typ_1p20V_25C
   period/core_clk: pass, the workload test=workload runs core_clk at 7.5 ns, and the mode func signs it off at 7.5 ns
   period/rxa_clk: pass, the workload test=workload runs rxa_clk at 10.173 ns, and the mode func signs it off at 10.172 ns
   period/rxb_clk: pass, the workload test=workload runs rxb_clk at 10.173 ns, and the mode func signs it off at 10.172 ns
   period/tx_clk: pass, the workload test=workload runs tx_clk at 20.204 ns, and the mode func signs it off at 20.206 ns
   period/spi_sck: pass, the workload test=workload runs spi_sck at 50 ns, and the mode func signs it off at 50 ns

   -------------  ----------------------  -------
   group                          figure       mW
   -------------  ----------------------  -------
   clock network          clock_power_mw   71.801
   sequential        sequential_power_mw   45.749
   SRAMs                  macro_power_mw   29.759
   pads                     pad_power_mw   26.124
   combinational  combinational_power_mw    9.216
   internal            internal_power_mw  131.697
   switching          switching_power_mw   50.873
   leakage              leakage_power_mw    0.080
   total                        power_mw  182.650
   -------------  ----------------------  -------

Cell classes
============

Every instance of the check's table falls into one of the classes of the
following table::

   Power by cell class
   ===================
   Tree buffers and clock muxes drive only clock pins, other clock cells, antenna diodes
   and output pads, and reach a clock pin. Dummy loads and forwarded-clock cells on a clock
   net count as tree buffers too.

   --------------------  ------  -----------  ------------  ----------  --------  -----
   class                  cells  internal mW  switching mW  leakage uW  total mW      %
   --------------------  ------  -----------  ------------  ----------  --------  -----
   tree buffer             3769       50.578        21.156         4.2    71.739   39.3
   clock gate                18        0.038         0.001         0.0     0.038    0.0
   clock mux                  4        0.006         0.007         0.0     0.013    0.0
   flop                    9560       44.604         1.103         6.7    45.714   25.0
   latch                     10        0.035         0.000         0.0     0.035    0.0
   delay: hold              355        0.162         0.055         0.1     0.216    0.1
   delay: hold_pin          612        0.104         0.016         0.2     0.119    0.1
   delay: rx_lane_delay       6        0.005         0.001         0.0     0.005    0.0
   delay: other               2        0.004         0.006         0.0     0.011    0.0
   logic                  75564        3.361         5.447         9.2     8.817    4.8
   SRAM                       6       29.672         0.087         0.8    29.759   16.3
   pad                       58        3.128        22.995         0.0    26.124   14.3
   tie                     6184        0.000         0.000         0.4     0.000    0.0
   antenna                  107        0.000         0.000         0.0     0.000    0.0
   fill and decap        130135        0.000         0.000        58.0     0.058    0.0
   pad ring fill            184        0.000         0.000         0.0     0.000    0.0
   --------------------  ------  -----------  ------------  ----------  --------  -----
   total                 226574      131.697        50.873        79.7   182.650  100.0
   --------------------  ------  -----------  ------------  ----------  --------  -----

The classes add up to the check's groups. The tree buffers, clock gates,
clock muxes and the two forwarded-clock delay cells (delay: other) give its
clock network figure, the flops and latches its sequential one, and the
logic, the other delay cells, ties, antenna diodes and decap cells its
combinational one.

The clock network takes 39% of the total. Its cells are given in the
following two tables, the second split by instance name::

   Clock network by cell
   =====================
   -----------  --------------  -----  -----------  ------------  --------
   class                  cell  cells  internal mW  switching mW  total mW
   -----------  --------------  -----  -----------  ------------  --------
   clock gate   sg13g2_slgcp_1     18        0.038         0.001     0.038
   clock mux     sg13g2_mux2_2      4        0.006         0.007     0.013
   tree buffer    sg13g2_buf_1     15        0.021         0.013     0.035
   tree buffer   sg13g2_buf_16   2791       48.088        21.143    69.234
   tree buffer    sg13g2_buf_8    197        1.852         0.000     1.852
   tree buffer    sg13g2_inv_1    278        0.108         0.000     0.108
   tree buffer   sg13g2_inv_16      3        0.009         0.000     0.009
   tree buffer    sg13g2_inv_2    219        0.140         0.000     0.141
   tree buffer    sg13g2_inv_4    244        0.305         0.000     0.305
   tree buffer    sg13g2_inv_8     22        0.055         0.000     0.055
   -----------  --------------  -----  -----------  ------------  --------

   Clock network by cell and name
   ==============================
   name is the instance name up to its first number.

   -----------  --------------  -------------------  -----  -----------  ------------  --------
   class                  cell                 name  cells  internal mW  switching mW  total mW
   -----------  --------------  -------------------  -----  -----------  ------------  --------
   clock gate   sg13g2_slgcp_1       (named in RTL)     18        0.038         0.001     0.038
   clock mux     sg13g2_mux2_2       (named in RTL)      4        0.006         0.007     0.013
   tree buffer    sg13g2_buf_1              clkload      1        0.000         0.000     0.000
   tree buffer    sg13g2_buf_1          useful_skew     14        0.021         0.013     0.035
   tree buffer   sg13g2_buf_16           clkbalance    263        5.077         1.219     6.296
   tree buffer   sg13g2_buf_16               clkbuf    859       12.157        10.538    22.697
   tree buffer   sg13g2_buf_16          clkbuf_leaf   1516       28.083         9.372    37.457
   tree buffer   sg13g2_buf_16          clkbuf_regs      1        0.020         0.004     0.024
   tree buffer   sg13g2_buf_16  clkbuf_rx_capture_a      1        0.014         0.002     0.016
   tree buffer   sg13g2_buf_16  clkbuf_rx_capture_b      1        0.014         0.002     0.016
   tree buffer   sg13g2_buf_16    clkbuf_tx_lanes_a      1        0.007         0.004     0.011
   tree buffer   sg13g2_buf_16    clkbuf_tx_lanes_b      1        0.007         0.003     0.010
   tree buffer   sg13g2_buf_16              clkload    148        2.707         0.000     2.707
   tree buffer    sg13g2_buf_8              clkload    197        1.852         0.000     1.852
   tree buffer    sg13g2_inv_1              clkload    278        0.108         0.000     0.108
   tree buffer   sg13g2_inv_16              clkload      3        0.009         0.000     0.009
   tree buffer    sg13g2_inv_2       (named in RTL)      2        0.001         0.000     0.001
   tree buffer    sg13g2_inv_2              clkload    217        0.140         0.000     0.140
   tree buffer    sg13g2_inv_4              clkload    244        0.305         0.000     0.305
   tree buffer    sg13g2_inv_8              clkload     22        0.055         0.000     0.055
   -----------  --------------  -------------------  -----  -----------  ------------  --------

2,791 of the tree's cells are sg13g2_buf_16, and they take 69.2 mW (48.1 mW
internal, 21.1 mW switching). The flow gives the tree builder no buffer list
(CTS_BUF_LIST is not set), so it takes the library's largest buffer for the
root, the sinks and its characterization, as the clock tree stage's log of
r15 shows::

   [INFO CTS-0050] Root buffer is sg13g2_buf_16.
   [INFO CTS-0051] Sink buffer is sg13g2_buf_16.
   [INFO CTS-0052] The following clock buffers will be used for CTS:
                       sg13g2_buf_16

The 1,516 leaf buffers take 37.5 mW, the other branch buffers 22.7 mW and the
balance chains in front of the SRAM clock pins and clock gates (clkbalance)
6.3 mW. The tree builder's dummy loads (clkload) drive nothing and draw
internal power only, 2.7 mW in the 148 of them that are buf_16. Of the
buf_16 cells' 69.2 mW, 48.1 mW is their own internal power and not the
charging of clock wires and pins. The pads' 26.1 mW is mostly switching power
(23.0 mW) into the loads set on the output ports, and nearly all of the SRAMs'
29.8 mW is internal.

Units
=====

A unit is the hierarchy one level below u_core, and two levels below each
line. The power of each unit is given in the following table::

   Power by unit (mW)
   ==================
   A unit is the hierarchy under u_core, one level below it and two below each line.
   Registers, gates, SRAMs and other cells named in the RTL go by name. Cells named without
   hierarchy are traced through the netlist. A tree buffer or clock mux goes to the units
   of the clock pins it reaches through the tree (a dummy load or forwarded-clock cell to
   those of its input net), and any other cell to the units of the registers its output
   first reaches through combinational cells, or failing that of the registers that first
   reach its inputs. Each is split by register count.
   tree: tree buffers and clock muxes. other: delay cells, latches, pads, ties, antenna
   diodes, fill and decap. traced: the part of the total placed by tracing.
   Unattributed cells: 130135 fill and decap, 1 logic

   -------------------------------  ------  -----  ------  -----  ------  ------  -------  ------
   unit                               tree   gate    flop  logic    SRAM   other    total  traced
   -------------------------------  ------  -----  ------  -----  ------  ------  -------  ------
   u_core.u_clk_rst                  0.266  0.000   0.149  0.002   0.000   0.007    0.423   0.261
   u_core.u_ctrl                     4.778  0.000   3.682  0.073   0.000   0.005    8.536   4.855
   u_core.u_line_a                   0.205  0.000   0.157  0.001   0.000   0.000    0.363   0.206
   u_core.u_line_a.u_dpll            4.622  0.000   2.733  0.074   0.000   0.000    7.429   4.696
   u_core.u_line_a.u_echo            6.644  0.000   5.563  2.001   0.000   0.074   14.282   8.719
   u_core.u_line_a.u_echo_ph0        0.871  0.000   0.277  0.976   7.320   0.085    9.529   1.932
   u_core.u_line_a.u_echo_ph1        0.770  0.000   0.291  0.986   7.309   0.045    9.400   1.800
   u_core.u_line_a.u_fse             4.090  0.019   1.372  0.245   0.000   0.001    5.726   4.336
   u_core.u_line_a.u_interp          1.616  0.000   0.834  0.210   0.000   0.000    2.660   1.826
   u_core.u_line_a.u_ring            0.717  0.000   0.341  0.073   0.287   0.003    1.420   0.793
   u_core.u_line_a.u_rx_fifo         0.926  0.000   0.579  0.004   0.000   0.005    1.513   0.935
   u_core.u_line_a.u_rx_port         1.333  0.000   0.875  0.105   0.000   0.005    2.318   1.443
   u_core.u_line_a.u_rx_reset_sync   0.032  0.000   0.013  0.000   0.000   0.000    0.045   0.032
   u_core.u_line_a.u_rxovf_sync      0.020  0.000   0.013  0.000   0.000   0.000    0.033   0.020
   u_core.u_line_a.u_slicer          0.449  0.000   0.279  0.004   0.000   0.000    0.732   0.453
   u_core.u_line_a.u_tx              0.978  0.000   0.625  0.033   0.000   0.000    1.637   1.011
   u_core.u_line_a.u_tx_fifo         0.820  0.000   0.465  0.001   0.000   0.005    1.291   0.826
   u_core.u_line_a.u_tx_port         0.470  0.000   0.387  0.274   0.000   0.006    1.138   0.744
   u_core.u_line_a.u_txunf_sync      0.014  0.000   0.013  0.000   0.000   0.000    0.027   0.014
   u_core.u_line_a.u_viterbi         8.764  0.000   6.157  0.156   0.000   0.001   15.078   8.921
   u_core.u_line_b                   0.205  0.000   0.158  0.001   0.000   0.009    0.372   0.215
   u_core.u_line_b.u_dpll            4.531  0.000   2.735  0.075   0.000   0.000    7.341   4.606
   u_core.u_line_b.u_echo            6.786  0.000   5.349  1.468   0.000   0.065   13.668   8.319
   u_core.u_line_b.u_echo_ph0        0.925  0.000   0.263  0.522   7.279   0.017    9.006   1.464
   u_core.u_line_b.u_echo_ph1        0.859  0.000   0.265  0.523   7.278   0.027    8.952   1.409
   u_core.u_line_b.u_fse             4.041  0.019   1.388  0.253   0.000   0.004    5.705   4.298
   u_core.u_line_b.u_interp          1.451  0.000   0.837  0.199   0.000   0.000    2.486   1.649
   u_core.u_line_b.u_ring            0.840  0.000   0.341  0.071   0.287   0.004    1.542   0.914
   u_core.u_line_b.u_rx_fifo         0.864  0.000   0.579  0.004   0.000   0.005    1.451   0.872
   u_core.u_line_b.u_rx_port         1.262  0.000   0.877  0.106   0.000   0.003    2.247   1.370
   u_core.u_line_b.u_rx_reset_sync   0.012  0.000   0.013  0.000   0.000   0.000    0.025   0.012
   u_core.u_line_b.u_rxovf_sync      0.013  0.000   0.013  0.000   0.000   0.000    0.026   0.013
   u_core.u_line_b.u_slicer          0.431  0.000   0.280  0.004   0.000   0.000    0.714   0.434
   u_core.u_line_b.u_tx              0.985  0.000   0.704  0.017   0.000   0.000    1.706   1.002
   u_core.u_line_b.u_tx_fifo         0.764  0.000   0.547  0.001   0.000   0.005    1.316   0.769
   u_core.u_line_b.u_tx_port         0.486  0.000   0.378  0.208   0.000   0.006    1.077   0.693
   u_core.u_line_b.u_txunf_sync      0.012  0.000   0.013  0.000   0.000   0.000    0.025   0.012
   u_core.u_line_b.u_viterbi         8.851  0.000   6.160  0.153   0.000   0.002   15.165   9.005
   u_core.u_spi                      0.046  0.000   0.013  0.000   0.000   0.002    0.061   0.049
   (pad ring)                        0.000  0.000   0.000  0.000   0.000  26.124   26.124   0.000
   (unattributed)                    0.000  0.000   0.000  0.000   0.000   0.058    0.058   0.000
   -------------------------------  ------  -----  ------  -----  ------  ------  -------  ------
   total                            71.752  0.038  45.714  8.817  29.759  26.569  182.650  80.931
   -------------------------------  ------  -----  ------  -----  ------  ------  -------  ------

The two lines are close to equal. The Viterbi units are the largest, at
15.1 mW and 15.2 mW, of which 8.8 mW and 8.9 mW is their share of the tree.
In most units the tree's share is larger than the flops' own power, and the
logic of the whole core takes 8.8 mW. 80.9 mW of the total is placed by
tracing through the netlist, nearly all of it tree buffers. Reset,
scan-enable and test-mode buffers are spread over every unit they reach, by
register count. What stays unattributed is the decap cells' leakage
(0.058 mW) and one inverter, _283867_, which drives spi_miso's output enable
from the spi_cs_n pad and reaches no register either way.

Flop load
=========

Each flop's cycle rate is that of its root clock, found by going back from
its clock pin through the tree and any clock gate. The roots are given in the
following table::

   Clock roots of the flops
   ========================
   A flop's root is found by going back from its clock pin through tree buffers and clock
   gates. The rate is half the root's toggle rate in the workload run.

   ---------  ----------------  ---------------------------------------------------  -------  -----  -----
   clock              root net                                               driver      MHz  flops  gated
   ---------  ----------------  ---------------------------------------------------  -------  -----  -----
   core_clk      core_clk_core                        sg13g2_IOPadIn u_pad_core_clk  133.333   8419    512
   rxa_clk_g  u_core.rxa_clk_g  sg13g2_mux2_2 u_core.u_clk_rst.u_rxa_clk_mux.u_cell   98.303    376      0
   rxb_clk_g  u_core.rxb_clk_g  sg13g2_mux2_2 u_core.u_clk_rst.u_rxb_clk_mux.u_cell   98.303    376      0
   tx_clk_g    u_core.tx_clk_g   sg13g2_mux2_2 u_core.u_clk_rst.u_tx_clk_mux.u_cell   49.494    325      0
   spi_sck_g  u_core.spi_sck_g  sg13g2_mux2_2 u_core.u_clk_rst.u_spi_sck_mux.u_cell    4.240     64      0
   ---------  ----------------  ---------------------------------------------------  -------  -----  -----

The check's table gives power per instance only, so the flops' clock-pin
power is fitted from their internal power, as given in the following table::

   Flop internal energy per toggle
   ===============================
   Each cell's internal power is fitted over its flops, by least squares with no constant
   and no negative term, against four rates: CLK toggles while D equals Q (held), CLK
   toggles while D differs from Q (moved), and the D and Q toggle rates. The library's
   clock-pin energy depends on the D and Q states, and the held share is taken from their
   static probabilities, treated as independent. A flop's clock-pin power is the sum of
   its two CLK terms. quiet counts the flops whose D and Q never toggle, and fit/tool is
   the fitted over the tool's internal power summed over them. The clock net's switching
   power belongs to the tree.

   ----------------  -----  -----------  ------------  -----  -----  -----  -----  --------
   cell              flops  CLK held fJ  CLK moved fJ   D fJ   Q fJ     R2  quiet  fit/tool
   ----------------  -----  -----------  ------------  -----  -----  -----  -----  --------
   sg13g2_dfrbpq_1      57        29.86         29.09   0.00  34.89  0.970      2     1.124
   sg13g2_sdfrbpq_1   9409        21.78         11.05  40.58  20.71  0.990   1051     1.000
   sg13g2_sdfrbpq_2     94        22.23         10.86  64.83   0.00  0.969     11     0.988
   ----------------  -----  -----------  ------------  -----  -----  -----  -----  --------

The flops of each unit, their load share and their clock-pin power are given
in the following table::

   Flops by unit
   =============
   Load share is the share of cycles in which Q changes: the Q toggle rate over the cycle
   rate of the flop's root clock (core_clk 133.33 MHz, other clocks at their own rate).
   A flop that loads the value it already holds is not seen, so it loads in more cycles
   than this share. The bins count flops by load share.

   -------------------------------  ---------------------------  -----  -----  ------  ----  ----  -----  ------  ----  ------------
   unit                                                  clocks  flops  gated  mean %   <1%  1-5%  5-20%  20-50%  >50%  clock pin mW
   -------------------------------  ---------------------------  -----  -----  ------  ----  ----  -----  ------  ----  ------------
   u_core.u_clk_rst                                    4 clocks     31      0    6.49    23     3      2       2     1         0.137
   u_core.u_ctrl                                       core_clk    649      0    1.81   612    10      4      18     5         3.575
   u_core.u_line_a                  core_clk rxa_clk_g tx_clk_g     30      0    0.11    29     1      0       0     0         0.158
   u_core.u_line_a.u_dpll                              core_clk    568      0    0.29   534    33      1       0     0         2.728
   u_core.u_line_a.u_echo                              core_clk    854      0   18.09   265    26    191     368     4         3.863
   u_core.u_line_a.u_echo_ph0                          core_clk     32      0   36.16     0     0      0      32     0         0.142
   u_core.u_line_a.u_echo_ph1                          core_clk     32      0   36.06     0     0      0      32     0         0.142
   u_core.u_line_a.u_fse                               core_clk    531    256    1.76   300   229      2       0     0         1.246
   u_core.u_line_a.u_interp                            core_clk    177      0    1.92    73   101      3       0     0         0.797
   u_core.u_line_a.u_ring                              core_clk     62      0    8.89    18    33      4       2     5         0.283
   u_core.u_line_a.u_rx_fifo                 core_clk rxa_clk_g    162      0    0.31   152    10      0       0     0         0.576
   u_core.u_line_a.u_rx_port                          rxa_clk_g    226      0    7.75    11   124     65      16    10         0.738
   u_core.u_line_a.u_rx_reset_sync                     core_clk      2      0    0.00     2     0      0       0     0         0.014
   u_core.u_line_a.u_rxovf_sync                        core_clk      2      0    0.00     2     0      0       0     0         0.014
   u_core.u_line_a.u_slicer                            core_clk     58      0    0.24    55     3      0       0     0         0.279
   u_core.u_line_a.u_tx                                core_clk    132      0    0.86   100    31      1       0     0         0.616
   u_core.u_line_a.u_tx_fifo                  core_clk tx_clk_g    112      0    0.12   111     1      0       0     0         0.465
   u_core.u_line_a.u_tx_port                           tx_clk_g    139      0   28.72    41     1      7      81     9         0.231
   u_core.u_line_a.u_txunf_sync                        core_clk      2      0    0.00     2     0      0       0     0         0.014
   u_core.u_line_a.u_viterbi                           core_clk   1286      0    1.20   967   184    135       0     0         6.018
   u_core.u_line_b                  core_clk rxb_clk_g tx_clk_g     30      0    0.11    29     1      0       0     0         0.158
   u_core.u_line_b.u_dpll                              core_clk    568      0    0.29   532    35      1       0     0         2.730
   u_core.u_line_b.u_echo                              core_clk    854      0   15.76   320    32    183     315     4         3.952
   u_core.u_line_b.u_echo_ph0                          core_clk     32      0   28.24     6     0      0      26     0         0.152
   u_core.u_line_b.u_echo_ph1                          core_clk     32      0   28.12     6     0      0      26     0         0.151
   u_core.u_line_b.u_fse                               core_clk    531    256    1.78   300   226      5       0     0         1.260
   u_core.u_line_b.u_interp                            core_clk    177      0    1.92    73   100      4       0     0         0.798
   u_core.u_line_b.u_ring                              core_clk     62      0    8.90    18    33      4       2     5         0.283
   u_core.u_line_b.u_rx_fifo                 core_clk rxb_clk_g    162      0    0.31   152    10      0       0     0         0.576
   u_core.u_line_b.u_rx_port                          rxb_clk_g    226      0    7.74    11   124     65      25     1         0.738
   u_core.u_line_b.u_rx_reset_sync                     core_clk      2      0    0.00     2     0      0       0     0         0.014
   u_core.u_line_b.u_rxovf_sync                        core_clk      2      0    0.00     2     0      0       0     0         0.014
   u_core.u_line_b.u_slicer                            core_clk     58      0    0.23    55     3      0       0     0         0.280
   u_core.u_line_b.u_tx                                core_clk    132      0    0.30   122     9      1       0     0         0.702
   u_core.u_line_b.u_tx_fifo                  core_clk tx_clk_g    114      0    0.10   113     1      0       0     0         0.547
   u_core.u_line_b.u_tx_port                           tx_clk_g    139      0   23.45    57     1      7      68     6         0.252
   u_core.u_line_b.u_txunf_sync                        core_clk      2      0    0.00     2     0      0       0     0         0.014
   u_core.u_line_b.u_viterbi                           core_clk   1286      0    1.19   966   194    126       0     0         6.025
   u_core.u_spi                                       spi_sck_g     64      0    7.69    27     3     31       1     2         0.011
   -------------------------------  ---------------------------  -----  -----  ------  ----  ----  -----  ------  ----  ------------
   total                                               5 clocks   9560    512    5.55  6090  1562    842    1014    52        40.694
   -------------------------------  ---------------------------  -----  -----  ------  ----  ----  -----  ------  ----  ------------

Most flops load rarely. In each u_dpll 534 and 532 of 568 flops change in
fewer than 1% of cycles (mean 0.29%), in each u_viterbi 967 and 966 of 1,286
(mean 1.2%), and in u_ctrl 612 of 649. The slicers, the transmit units and
the FIFOs stay below 1% on average as well. Their clock pins still take
6.1 mW in each Viterbi unit, 3.1 mW in u_ctrl and 2.7 mW in each DPLL. The
busiest flops are those of the echo SRAM wrappers (36% on line A, 28% on line
B), the transmit ports (29% and 23%) and the echo units (18% and 16%). The
512 gated flops are the FSE's registers behind its clock gates, 256 on each
line, and their share is taken against core_clk, not against the gated
clock. spi_sck runs only during transfers, so the rate of u_spi's flops is
the workload's average of 4.240 MHz, not that of its 50 ns period. Of the
flops' 45.7 mW, the fit puts 40.7 mW at their clock pins.

Not checked
===========

The clock-pin power is a fit, not a split made by the power tool. No run of
the tool was made with the flops' D and Q activity set to zero, which would
give it directly. The fit explains 99.0% of the variance of the 9,409
sg13g2_sdfrbpq_1 flops and agrees with the tool on the 1,051 of them whose D
and Q never toggle, but it reads 12% high on the only two such
sg13g2_dfrbpq_1 flops.

The load share counts changes of Q, so a flop that loads the value it already
holds counts as idle. The split of traced cells between units is a rule, not
a measurement. Glitch power is left out, as the check notes.

The script was run once on each of six bad sign-off folders, each holding
r15's files but for one fault, and it stopped with exit status 1 on every
one. The faults and the messages are given in the following table.

=====================================  ========================================================================================================
Fault                                  Message
=====================================  ========================================================================================================
instances.tsv cut inside a line        ``power_groups: bad/cut/power/instances.tsv:113942: cannot parse 'clkload342\tsg13g2_buf_8\t9.6452495'``
instances.tsv cut after 150,000 lines  ``power_groups: netlist instance ANTENNA_100 is not in instances.tsv``
one filler given an unknown cell       ``power_groups: FILLER_463_2420: no class for cell sg13g2_fillx_1``
no instances.tsv                       ``power_groups: bad/nofile/power/instances.tsv: missing``
activity.tcl cut after 200,000 lines   ``power_groups: bad/act/activity/activity.tcl: no Tcl follows the table, so it may be cut short``
a stray character in final.v           ``power_groups: bad/verilog/layout/final.v:339864: cannot parse '#\\clknet_leaf_22_u_core.tx_clk_g ),'``
=====================================  ========================================================================================================
