=====================================================
r17: clock tree, shift ECO and power trials on r16
=====================================================

r16 (commit 40af3e6) reached its final database and the whole sign-off
command, which was run again on that database from its clone (``make
signoff NUM_CORES=6``, resumed at the seal and fill). Its verdict was
SIGNOFF FAIL with 26 checks passed, and three project-side misses:

* core_clk skew 0.823 ns at slow on the routed database (limit 0.6 ns);
* setup at slow -0.234 ns at 7 SRAM data pins of line A's echo phase 1,
  behind the shift-mode ECO's delay cells;
* the rtl check, new with the gated netlist::

   fail registers: 4 of 9666 registers' next states differ from the RTL:
     u_core.u_line_a.u_dpll.d_now[0], u_core.u_line_a.u_echo.decisions[24],
     u_core.u_line_b.u_dpll.d_now[0], u_core.u_line_b.u_echo.decisions[24]
   note: 2 registers of the RTL have no partner: u_core.u_line_a.d_ext[0],
     u_core.u_line_b.d_ext[0]

drc, lvs, ir, gatesim (16 of 16), equiv, crossings, electrical (19 of 19),
clocks (22 of 22) and power (109.73 mW) passed, and the routing check's top
layer stayed open as the 'tool:' row, read again with the same 34 nets. The
record check failed against release 1.1's figures, as expected. The trials
below took r16's placed and routed databases, changed one thing at a time,
and were judged before the next full run (r17's release run).

Late and early registers
========================

On r16's routed database (sign-off SPEF, slow) the plain registers arrive
from 2.41 to 2.86 ns (median 2.616) and the gated ones from 2.54 to 3.26 ns
(median 2.685). Both tails have one cause each.

The late tail is one gate of line A's echo engine, phase 1 (acc_low, 20
registers). Its registers lie in two clusters 280 um apart, thirteen near
y = 1,635 um and seven near y = 1,370 um. The gate copy script halved the
group by count along its longer side, so one half held the seven and three of
the thirteen, and the gate went to the centre of that half's box, between the
clusters. The subtree's root was then placed 230 um from the gate, which
drives it through sg13g2_slgcp_1::

   clkbuf_leaf_16_core_clk_core  sg13g2_buf_4     fanout 4  arrival 2.138 slew 0.167
   _247467_                      sg13g2_slgcp_1   fanout 1  arrival 2.742 slew 0.562
   clkbuf_0__123416_             sg13g2_buf_8     fanout 2  arrival 3.044 slew 0.070

Over all 459 gates the gate-to-subtree wire has a median of 11 um, and twelve
exceed 100 um. Gates with at most 16 registers were not moved at all. Now a
group wider than 100 um is cut at the widest gap across its longer side, and
every gate and copy goes to the centre of its registers.

The early tail is registers that the tree builder hangs straight on a branch
net, which skip the leaf stage::

   clkbuf_regs_0_core_clk            sg13g2_buf_8  fanout 1  arrival 0.664
   clkbuf_7_39_0_core_clk_core_regs  sg13g2_buf_8  fanout 4  arrival 2.412

Only those more than 100 um from their branch driver were moved to a leaf
before. Now every such register joins the nearest leaf of its tree within
50 um or within half its branch wire, and otherwise gets an sg13g2_buf_4 of
its own (34 of 88 in the trials).

Tree trials
===========

Each trial ran the clock tree stage on r16's placement, ``make check-clocks``
with placement parasitics, ``flow/tree_power.tcl`` with r16's workload
activity, and for the skew after routing the global route with its own
parasitic estimate over the core_clk registers' clock pins (latches left
out). The results are given in the following table.

=======  ================================================  ================  ================  ===================  ========  ========
Trial    Change                                            slow ins / skew   fast skew         global route skew    clock mW  total mW
=======  ================================================  ================  ================  ===================  ========  ========
r16      40af3e6                                           3.076 / 0.537     0.290             1.096 (2.60-3.69)    19.7      --
g100     gates split by 100 um span, placed at centres     3.095 / 0.662     0.386             0.684 (2.61-3.30)    22.0      109
g2       g100, branch registers to leaves, SRAM and gate   3.097 / 0.547     0.334             0.453 (2.74-3.19)    24.0      111
         clustering 8 within 50 um
g3       g2, lockup latches balanced with their gate       3.097 / 0.414     0.279             not run              24.0      111
=======  ================================================  ================  ================  ===================  ========  ========

g100's copies number 503 against 283 (679 gates in all), 41 of them with a
single register. Its tree-stage skew was set by a lockup latch
(scan_lockup_3_7/GATE_N at 2.434 ns): a copy that clocked lockup latches
alone had no register for the balance script to measure, and the script
stopped on an empty mean (Tcl's domain error) until such a copy was skipped.
g3 counts the latches with the gate's registers. r16's global-route estimate
of 1.096 ns became 0.823 ns after routing, so g2's 0.453 ns leaves room
under 0.6 ns. The balance also skips a pin that lacks less than half a trunk
stage, since g3 gave a pin 0.003 ns early one stage that left it 0.126 ns
late. That rule was not tried before the release run.

Shift-mode delay cells
======================

r16's shift round put a chain at every shift hold endpoint within 0.15 ns
of a miss, including SRAM data pins that already met hold by 0.02 to 0.04
ns and had 0.44 to 0.90 ns of functional setup. The round now reads the
functional setup slack of every endpoint from the last functional round
(flow/setup_budget.tcl) and keeps each chain 0.15 ns inside it.

The first trial measured a chain by the pin's arrival and let line B's
echo_ph1 B_DIN[23] take one sg13g2_dlygate4sd3_1 and its drive buffer
against 0.77 ns of budget. Routed and extracted, that pin went from 9.515 to
10.898 ns, setup -0.368 ns. The split net loses its extracted wire in the
round, so the chain read short by that wire's delay. The round now takes the
wire's delay off the budget, and a lack under 0.20 ns takes
sg13g2_dlygate4sd1_1 stages.

With that rule the round was run again on r16's last functional database
(``FLW-0972 ECO: 1531 delay cells at 1293 hold endpoints, 1 held back by
setup``). Shift hold ended at +0.141 ns as in r16, and the functional setup
slack of the result, extracted, read +0.018 ns against r16's -0.234 ns at
sign-off. The SRAM data pins kept at least 0.160 ns (line A's echo_ph1
B_DIN[10], 10.349 ns against 10.509 ns). More cells are placed (1,531
against 1,359), since the small lacks now take sg13g2_dlygate4sd1_1 stages.
All delay cells of the shift round drew 0.205 mW in r16's power check.

=====================================  ==========  ============  ==============
Shift round on r16's database          Cells       Shift hold    Func setup
=====================================  ==========  ============  ==============
r16 (40af3e6)                          1,359       +0.141        -0.234 (1)
trial 1: budget by arrival             1,338       +0.141        -0.368
trial 2: budget less the split wire    1,531       +0.141        +0.018
=====================================  ==========  ============  ==============

(1) Sign-off timing; the trials' figures are the flow's own extraction,
which read r16's ECO database at +0.031 ns before its shift round.

Power recovery
==============

The last functional round was run again on r16's second-round database
with ``repair_timing -recover_power 100 -setup_margin 0.1`` after its
repairs, the lane and forwarded-clock cells held as dont-touch. It sized 793
cells (``FLW-0988``). Routed and extracted, the round ended at -0.080 ns of
setup and -0.002 ns of functional hold against +0.022 ns before, so by its
own rule (a round may spend slack only down to zero) its input was kept::

   [WARNING FLW-0985] ECO: 5_4_eco_func ends at -0.080 ns against 0.022 ns before, so its input is kept

Its power was not measured, since the round's database was replaced by its
input. The release run carries the same round and rule. The recovery needs
a wider setup margin, or a round of its own after the last functional one,
before it can keep its result.

rtl check
=========

Bit 0 of the slicer's decision (d_ext[0]) has no reset and loads a constant
1, so synthesis removes it as a constant, and the two registers that load it
lost their partner. Release 1.1's netlist lacked it too, where the two
registers rested on the random runs. The register is now listed under
``[[retimed]]`` in signoff/arneb_sru.toml, which puts what it feeds on the
random runs again. A ``-keepdc`` on the gating script's opt_dff and keeping
such registers off the gates were tried on a synthesis of their own, and the
later stock passes still removed the bit, so neither was kept.

Antenna deck
============

The kit's antenna deck, made stricter as for release 1.1 (no credit for a
diode that only a higher metal joins), was run on r16's filled GDS (42
minutes at 2 threads). It marked six gate shapes, none at a pad, all inside
line B's echo SRAMs, with these ratios against 200 and no diode::

   (1693.89,1963.785) and (1693.89,1965.81)   m2_ratio 200.8   sum 201.72
   (1892.62,1526.82) and (1892.62,1528.42)    m4_ratio 183.1   m2_ratio 76.7   sum 261.51
   (1892.62,2005.785) and (1892.62,2007.81)   m4_ratio 183.1   m2_ratio 76.8   sum 261.55

Release 1.1's three inputs are gone: line A's echo SRAMs and the register
x_line[0][2] carry no marker. The first pair lies 10 um inside
u_core.u_line_b.u_echo_ph0.u_macro from its B_DIN[8] pin, and reads the same
Metal2 ratio, 200.8, as release 1.1's line A markers did at other SRAM
inputs. That charge is the macro's own Metal2 between its pin and the gate,
since the route adds no Metal2 ratio of its own there. The other two pairs
sit at the same place in both of line B's echo SRAMs, 3.5 um from their
B_ADDR[4] pins, which one net (net32181) joins, routed 374 um between the
two macros on Metal4. That charge lies on the route. The flow's own antenna
repair does not see it, since the SRAM abstract gives its pins no gate
area. It was not repaired in this release: a diode beside each SRAM input
that a long net joins is the planned fix.

Not run
=======

g3's global route was stopped to free the cores for the release run. The
rule that skips a pin lacking less than half a trunk stage went into the
release run untried. The kit's extra DRC rule set was not run.
