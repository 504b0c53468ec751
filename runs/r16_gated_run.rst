=============================================
r16: gated netlist and the new tree, full flow
=============================================

``make signoff NUM_CORES=10`` was started on a fresh clone of commit 40af3e6
with an empty build folder, beside the project's checkout so that the lock
is compared. Against release 1.1 (r15, c0907c0) the netlist carries 158
inferred clock gates, the tree is built of sg13g2_buf_8 and sg13g2_buf_4,
each gate is copied down to 16 local registers, and the plain register tree
is balanced to the gated registers. CI (``.ci/run`` on a clean clone of
40af3e6 with HOME unset) passed 5 of 5 in 1,239 s while r16 shared the
machine.

Synthesis and placement
=======================

Synthesis gated 5,283 register bits and left 260 bits of smaller groups
with their enables as logic::

   gate groups: 158 of at least 8 bits hold 5283 register bits, 260 bits stay ungated
   clock gates: 18 from the RTL, 158 inferred
   [INFO FLW-0925] scan: 176 clock gates with SCE on scan_en_core, 158 of them moved from a tie
   [INFO FLW-0934] scan: 9531 flops in 4 chains, 10 lockup latches

The synthesized area fell from 3,154,838 to 3,025,868 um2 (4.1%), mostly the
enables' feedback logic, and the starting utilization from 0.521 to 0.502
against the outline frozen at 52% (the floorplan check allows 0.50 to 0.54).
The four FIFOs' pointer top bits, equal in Gray and binary code, now keep
the binary pointer's name, and the crossing list names them so.

Clock tree and routing
======================

The clock tree stage repeated the trial m16r of runs/r16_tree_trials.rst::

   [INFO FLW-0967] clock gates: 85 of 176 split into 283 more copies of at most 16 sinks
   [INFO FLW-0968] core_clk: 2 stages in front of clkbuf_regs_0_core_clk, median of its 2746 registers 2.666 -> 2.862 ns, gated median 2.860 ns
   [INFO FLW-0959] core_clk: 273 balance stages (0 delay cells) on 469 pins

The stage figures are given in the following table beside r15's.

=====================================  ==================  ==================
Figure                                 r15                 r16
=====================================  ==================  ==================
setup after the global route repair    -0.876 ns           -0.729 ns
TNS after the global route repair      -30.7 ns            -41.5 ns
global route overflow                  0                   0
global route wire length               4,902,127 um        4,571,071 um
detailed route violations              0                   0
setup before the ECO (routed, slow)    -0.147 ns           -1.119 ns
TNS before the ECO                     -1.694 ns           -1.841 ns
func hold before the ECO (fast)        +0.013 ns           -0.083 ns
lane windows after each stage          pass                pass
=====================================  ==================  ==================

The routed database's worst setup path runs through one sg13g2_o21ai_1 whose
output slew reads 1.9 ns at slow (1.49 ns of delay) into line B's echo
engine register z[4], which the first ECO round sizes up::

   [INFO FLW-0999] ECO: _179188_/Y (sg13g2_o21ai_1) strengthened, slew 1.902 ns

Its capture register sits on the plain tree at 2.489 ns while the gated
launch register's clock arrives at 2.837 ns, so the path also loses 0.35 ns
of skew between a gated and a plain register of the same unit. The func
hold misses before the ECO are at line A's ring SRAM address pins (A_ADDR,
-0.051 ns at fast), whose clock pin sits 0.1 ns after the launching
registers' once balanced to the median.

The routed layout is pictured in r16_routed.png (routed database before the
ECO; SRAMs red, flip-flops dark blue, logic light blue, pad ring grey).

The clock tree report on the routed database with its extracted
parasitics (``make check-clocks``, before the ECO) misses core_clk's skew at
slow, while the same report with placement parasitics after the tree (trial
m16r) passed::

   core_clk  slow     8461        2.293        3.116       3.5     0.823       0.6  FAIL
   core_clk  fast     8461        0.964        1.251       3.5     0.286       0.6  pass

With the routed wires the plain registers span 2.41 to 2.86 ns at slow and
the gated ones 2.54 to 3.27 ns (99% below 2.91 ns). The latest are the
registers of the echo engines' acc_low gates, which the tree stage had
already left 0.3 to 0.36 ns after the median with no stage (FLW-0962). The
tree builder clusters the gates and SRAM pins, which it treats as macro
sinks, four at a time over up to 1,406 um, so a gate far from its cluster's
buffer starts late. Two trials of the tree stage on r16's placement compare
that default with macro clusters of eight over 50 um, as the registers
have. They are given in the following table (placement parasitics).

========  ====================================  ===============  ===============  ========
Trial     Gate and SRAM clusters                slow ins / skew  fast ins / skew  clock mW
========  ====================================  ===============  ===============  ========
n0        builder's default (r16)               3.076 / 0.537    1.481 / 0.290    19.7
n1        eight within 50 um                    3.002 / 0.437    1.483 / 0.275    21.3
========  ====================================  ===============  ===============  ========

n1 takes 0.1 ns off the skew at this stage, but the routed wires added 0.29
ns to r16's, so neither is enough alone. The balance works on placement
parasitics and is not repeated once the wires are known. A global route of
n0's tree with its estimated parasitics names the same earliest (line A's
viterbi new_low[15], interp samp_valid) and latest registers (line A's echo
engine ph1 acc_low[18]) as the routed database, at 2.602 and 3.676 ns. The
latest gate (_247467_, 10 registers, not copied) sits behind a loaded macro
leaf (slew 0.137 ns) and drives a tree of two levels::

   clkbuf_leaf_16_core_clk_core   sg13g2_buf_4    fanout 4  arrival 2.441  slew 0.137
   _247467_                       sg13g2_slgcp_1  fanout 1  arrival 2.818  slew 0.272
   clkbuf_0__123416_              sg13g2_buf_8    fanout 2  arrival 3.049  slew 0.060
   clkbuf_1_1__f__123416_         sg13g2_buf_8    fanout 5  arrival 3.226  slew 0.092

Power
=====

The sign-off command's parasitics and power checks (``--only
parasitics,power,goals``) ran on a copy of the routed database before the
ECO, taken as the final layout, in 478 s. The same command on r15's final
database repeated 182.65 mW. The power goal passes there::

   total: pass, 109.4 mW on the run test=workload, mode func, corner typ_1p20V_25C
   figures: power_mw=109.43

The groups of the power check are given in the following table.

=============  ===============  ===============
Group          r15 (mW)         r16 routed (mW)
=============  ===============  ===============
clock network  71.8             20.9
sequential     45.7             23.6
SRAMs          29.8             29.8
pads           26.1             26.1
combinational  9.2              9.0
leakage        0.08             0.09
total          182.65           109.43
=============  ===============  ===============

``python3 flow/power_groups.py`` on that folder splits the clock network into
9.4 mW of sg13g2_buf_4 (1,095 leaves and balance stages), 10.4 mW of
sg13g2_buf_8 (2,263 trunk and root cells) and 1.1 mW in the 459 gates. The
flops' clock pins draw half of r15's. The echo cancellers' flops still draw
4.2 and 4.0 mW, because many of their registers load often (368 of line
A's 854 in 20% to 50% of cycles). The SRAMs' 29.8 mW is their accesses: the macros' Liberty charges
clock power only while a port is enabled, and each echo SRAM reads and
writes one word in 160 of 172 cycles.

ECO rounds
==========

The three functional rounds each ended better than their input, so none
was dropped::

   [INFO FLW-0986] ECO: 5_4_eco_func1 ends at -0.095 ns against -1.119 ns before
   [INFO FLW-0986] ECO: 5_4_eco_func2 ends at 0.022 ns against -0.095 ns before
   [INFO FLW-0997] ECO: useful skew at u_core.u_line_a.u_interp.product[20]$_DFF_P_/D, setup 0.126 ns, clock 2.700 ns
   [INFO FLW-0986] ECO: 5_4_eco_func ends at 0.031 ns against 0.022 ns before
   worst slack min -0.058
   [INFO FLW-0972] ECO: 1359 delay cells at 1294 hold endpoints

The functional rounds end at +0.031 ns of setup with func hold still at
-0.058 ns in their own timing. The shift-mode round then needed 1,359
delay cells at 1,294 endpoints, against r15's 612 at 585.

After the ECO
=============

The sign-off command's parasitics, slack, clocks, electrical, power and
goals checks (``--only``) then ran on a copy of the ECO's database taken as
the final layout, in 420 s::

   PASS  electrical   19 of 19 items passed
   FAIL  slack        35 of 36 items passed
         fail setup/func/slow_1p08V_125C: -0.23374 ns (at least 0), u_core.u_line_a.u_echo_ph1.rd_data[3]$_DFF_P_/Q to u_core.u_line_a.u_echo_ph1.u_macro/B_DIN[16]; 7 of 19844 endpoints miss, by 1.092 ns in all
   PASS  clocks       22 of 22 items passed
   PASS  power        7 of 7 items passed
   figures: power_mw=109.73 period_ns=7.5 setup_slack_ns=-0.23374 hold_slack_ns=0.14067

Hold is met in both modes (+0.141 ns), and power after the ECO is 109.73 mW
(clock network 20.92, sequential 23.65, SRAMs 29.76, pads 26.12,
combinational 9.29). The seven setup misses are SRAM data pins of line A's
echo phase 1, where the shift-mode round placed its delay cells; the paths
were not read further.

Not run or not yet read
=======================

The final database, seal ring and fill, and the sign-off command's verdict
of r16 were still running when this record was written, so drc, lvs, rtl,
equiv, crossings, gatesim, ir and the own checks of r16 are not given here. Power
recovery after routing (sizing down cells on paths with slack to spare) is
not in the flow yet. The kit's antenna deck was not run on r16's layout,
whose GDS did not exist yet, and no hand-off view was built. Of the power
that the release 1.1 breakdown named, the routed database's 167 hold cells
draw 0.09 mW, and the shift-mode delay cells of the ECO were not measured.
The record check will fail against runs/signoff.csv, which holds r15's
figures.
