======================================
r16: clock tree and clock gate trials
======================================

Release 1.1's tree takes 71.8 mW of its 182.6 mW at the workload, because the
tree builder was left its default and built every level of sg13g2_buf_16
(r15 power breakdown). The trials below built the clock tree stage again on
copies of two placed databases, each with one change to the tree's settings
or to the balance script, and judged it before any full run. Each trial ran
the clock tree stage with the project's post-tree script up to the core_clk
balance (no timing repair), then ``make check-clocks`` with placement
parasitics at slow and fast, and ``flow/tree_power.tcl`` (``make
tree-power``) at the typical corner with r15's workload activity.

The first trial repeats r15's settings on r15's placement and reads 183.0 mW
against the sign-off power check's 182.6 mW, so the estimate at this stage
tracks the sign-off figure on the same netlist.

Tree cells
==========

Trials on r15's placement (no inferred gates) are given in the following
table. Insertion is the latest core_clk sink from its pad, and skew the
spread of core_clk's sinks (limits 3.5 ns and 0.6 ns).

========  ===========================================  ===============  ===============  ========  ========
Trial     Tree                                         slow ins / skew  fast ins / skew  clock mW  total mW
========  ===========================================  ===============  ===============  ========  ========
base      r15: sg13g2_buf_16 everywhere                3.108 / 0.553    1.728 / 0.435    72.3      183.0
a_248     buffer list 2, 4, 8 (builder takes buf_8)    3.109 / 0.495    1.607 / 0.350    44.0      154.0
b_24      buffer list 2, 4 (buf_4 everywhere)          3.959 / 0.636    1.902 / 0.380    27.9      138.0
c_mix     root 16, trunk 8, leaf buf_2                 3.210 / 1.067    1.611 / 0.484    28.6      138.0
d_noins   c_mix with one tree for macros and registers 3.479 / 1.087    1.710 / 0.571    27.7      137.0
e1        root 16, trunk 8, leaf buf_4, no dummy loads 3.149 / 0.535    1.629 / 0.351    28.1      138.0
e2        e1 with a buffer every 200 um                2.896 / 0.655    1.493 / 0.373    28.4      138.0
h1        e1, chains at the pin, delay cells           3.147 / 0.535    1.627 / 0.351    27.5      137.0
========  ===========================================  ===============  ===============  ========  ========

sg13g2_buf_4 everywhere (b_24) cannot drive the 100 um trunk segments and
misses insertion at slow. A buf_2 leaf (c_mix) left the balance chains
unstable: each chain was placed at the SRAM's origin, up to 350 um from its
clock pin, so one stage moved a pin by up to 1.4 ns (FLW-0958, "1 stages, now
-0.285 ns"). The chains now sit at the pin. One tree for SRAMs, gates and
registers (d_noins) brought the SRAM pins and gated registers in 0.2 to 0.6
ns late, which no chain can undo. A buffer every 200 um (e2) made the builder
fall back to buf_16 on 448 trunk cells and missed skew. e1 keeps 15 to 16
buffers on every register path and meets both limits at a third of the
tree's power. Its leaf drives eight 3.0 fF clock pins and about 10 fF of
wire, and its trunk stage (buf_8, 100 um) takes 0.125 ns at slow::

   clkbuf_1_1_0_core_clk_core_regs   sg13g2_buf_8   fanout 1  arrival 1.092  slew 0.049
   clkbuf_1_1_1_core_clk_core_regs   sg13g2_buf_8   fanout 1  arrival 1.226  slew 0.048
   clkbuf_8_254_0_core_clk_core_regs sg13g2_buf_8   fanout 5  arrival 2.973  slew 0.379
   clkbuf_leaf_571_core_clk_core_regs sg13g2_buf_4  fanout 8  arrival 3.304  slew 0.091

A delay cell (sg13g2_dlygate4sd3_1) now takes the bulk of a long balance
chain (h1: 90 stages, 25 of them delay cells, against 182 buffers).

Gates
=====

The remaining trials ran on a placement of the gated netlist (158 inferred
gates). Their power figures are estimates: the gated registers take the
largest share of cycles in which one of them changed in r15's workload as
their gate's duty, a lower bound, and nets that synthesis renamed take the
default activity (combinational power reads 15.4 mW against 8.7 mW). Only
the sign-off power check of a full run gives the figure.

========  ============================================  ===============  ===============  ========  ========
Trial     Tree                                          slow ins / skew  fast ins / skew  clock mW  total mW
========  ============================================  ===============  ===============  ========  ========
k1        h1 settings                                   3.229 / 0.838    1.522 / 0.379    17.2      112.0
k16       gates copied to at most 16 registers          3.150 / 0.779    1.571 / 0.438    19.5      114.0
k8        gates copied to at most 8 registers           3.235 / 0.870    1.602 / 0.474    23.7      119.0
m16       k16, plain tree brought to the gated median   3.152 / 0.589    1.572 / 0.353    20.0      115.0
m16r      m16 with sg13g2_buf_8 as every tree's root    3.076 / 0.537    1.481 / 0.290    19.7      115.0
========  ============================================  ===============  ===============  ========  ========

In k1 a gate that clocks a whole unit (495 of a trellis decoder's registers)
gets a tree of several levels, and its registers arrive 0.5 ns after the
median. Copying each gate down to 16 local registers (k16) makes every gated
tree one leaf stage deep, but then every gated register arrives after the
plain registers, which skip the gate and its root buffer::

   reg    2756  min 2.489  p5 2.655  p50 2.696  p95 2.854  max 2.922
   gated  5701  min 2.908  p5 2.922  p50 2.984  p95 3.088  max 3.307

The plain tree then gets a chain in front of its root (m16, FLW-0968, "2
stages in front of clkbuf_regs_0_core_clk, median of its 2746 registers 2.696
-> 2.893 ns"). The builder had put sg13g2_buf_16 at the root of each of the
459 gated trees (1,765 cells), and sg13g2_buf_8 there (m16r) takes 0.1 ns
off every gated path. m16r is the flow's setting.

Not judged here: timing after repair, routing, and the sign-off power. The
full run of this commit gives those.
