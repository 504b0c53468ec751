==================================================
Release 1.0
==================================================

Release 1.0 of the Arneb-SRU die is commit fa31a27 and the views that run r12
built from it. The die is not signed off: r12's verdict is SIGNOFF FAIL
with 24 checks passed (r12_clean_run). The release is made from that run as
the best clean run so far, with its open items named below.

Contents
========

The release holds the following, each built by make from a clean checkout of
fa31a27.

=================================  ==============================================================
Item                               Source
=================================  ==============================================================
RTL, testbench, model              rtl/, tb/, model/, tests/ at fa31a27 (RTL frozen at 169bd26)
Constraints, both modes            constraints/func.sdc, constraints/shift.sdc
GDS with seal ring and fill        ``make handoff``: arneb_sru.gds
Netlists                           arneb_sru.v, arneb_sru.pg.v (with supply pins)
Abstract                           arneb_sru.lef
Timing models                      arneb_sru_slow_1p08V_125C.lib, _typ_1p20V_25C, _fast_1p32V_m40C
Parasitics                         arneb_sru_slow_1p08V_125C.spef, _typ_1p20V_25C, _fast_1p32V_m40C
Per-lane window report             ``make lane-report``, tables in doc/lane_windows.rst
Integration notes                  doc/integration.rst
Specification and interface        doc/spec.rst, doc/interface.rst
=================================  ==============================================================

What was run
============

``make signoff NUM_CORES=11`` ran on a fresh clone of fa31a27 with an empty
build folder, without a stop: every stage from synthesis to the sealed and
filled GDS, the sign-off command (``signoff run signoff/arneb_sru.toml``)
and the project's own checks. ``make handoff NUM_CORES=3`` then wrote the
views from the same build's final database and read each back. Its lines::

   readback lef: MACRO arneb_sru 2587.000 x 2435.000 um, 38 pins, 34 signal pins at the database's shapes
   readback verilog: arneb_sru.v linked, 95559 instances as in the database, 94679 nets, 34 ports
   readback pg_verilog: arneb_sru.pg.v linked, 95559 instances as in the database, 38 ports, 191076 of 191076 supply pins connected
   readback liberty: arneb_sru_slow_1p08V_125C cell arneb_sru, 34 signal pins, 1.08 V, 125.0 C
   readback liberty: arneb_sru_typ_1p20V_25C cell arneb_sru, 34 signal pins, 1.20 V, 25.0 C
   readback liberty: arneb_sru_fast_1p32V_m40C cell arneb_sru, 34 signal pins, 1.32 V, -40.0 C
   readback spef: slow_1p08V_125C, C_UNIT 1.12 PF, 0 partially annotated nets, 1251 drivers without parasitics
   readback func: func.sdc read without warnings, 7 clocks (core_clk rxa_clk rxb_clk spi_sck tx_clk txa_clk txb_clk)
   readback shift: shift.sdc read without warnings, 3 clocks (core_clk txa_clk txb_clk)
   readback gds: top cell arneb_sru, extent 2587.000 x 2435.000 um inside the outline 2587.000 x 2435.000 um, 34 signal pins drawn and labelled at the abstract's shapes

The sign-off verdict::

   SIGNOFF FAIL arneb_sru (not signed off): 24 passed; failed: rtl,
   electrical, record; open: routing, slack; not applicable: lock, frozen,
   rebuilt, levels, faults

The own checks (``make own-signoff``) passed 6 of 6: lane windows at both
corners, clock trees, floorplan, scan shift, four-state, and the utilization
after routing (58.8%).

Both bad cases were run on r12's results. ``make test-handoff`` failed the
read-back of an abstract whose txa_clk pin was moved, of the GDS against it,
and of constraints with a query that matches nothing. ``make
test-windows-layout`` failed the lane window report on a copy of the final
database whose txa data1 wire takes a 2,400 um detour (+1.360 to +4.209 ns
at slow, +0.743 to +2.140 ns at fast), and on no other lane. That test first
stopped with ODB-0372, since the flow has kept the lane nets dont_touch from
r11 on; its copy now lifts the flag before it rewires the lane.

What was not run
================

- ``signoff run --release``, which allows nothing open. It cannot pass on
  r12, which leaves setup, slew and the rtl comparison open, and the
  routing check's top layer as a 'tool:' row.
- The kit's extra DRC rule set (decks.extra_rules is false, as the
  sign-off configuration gives for a design of this size).

Open items
==========

The open items of the release are given in the following table.

=========================  ====================================================================
Item                       r12
=========================  ====================================================================
Setup, func, slow          -0.0074 ns on two endpoints of line B's echo engine_ph0 (z[2])
Slew at slow               27 pins over their limit, behind o21ai_1 drivers on long nets
RTL against the netlist    112 registers of the Viterbi decoders' high_metric arrays
Routing check, top layer   the ports' TopMetal2 terminals over their bond pads ('tool:')
=========================  ====================================================================

The ECO of commit b5d7fbd, run on r12's routed database (r12b,
r12_eco_trial), clears the setup and slew items at sign-off (+0.027 ns). A release that is signed
off needs a clean run of a commit that also passes the rtl comparison.
