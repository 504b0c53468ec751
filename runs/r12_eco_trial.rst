==================================================
r12b: useful skew and slew buffers in the ECO
==================================================

r12's routed database missed setup by 0.31 ns before its ECO and 0.007 ns at
sign-off, and left 27 slew misses (r12_clean_run). Both came from drivers
that the ECO could not strengthen: repair_timing does not buffer a routed
net (RSZ-0075), and the round's slew step only sized, while an o21ai has no
larger cell. The worst registers themselves had time to spare on their
output paths: r11's mac_product[17] 5.5 ns, r12's z registers 0.9 to 3.3 ns.

Changes
=======

flow/eco_func.tcl gained three steps (commits 6b15141 and b5d7fbd).

- Useful skew. Each register within 0.05 ns of a setup miss gets an
  sg13g2_buf_1 at its clock pin. The buffer stays only where the register's
  late clock arrival stays within its clock's latest late arrival, where
  its output paths keep 0.3 ns and its
  hold 0.2 ns (both corners loaded). The clock nets that change lose their
  wires and are routed again.
- Slew buffers. A driver over its slew or capacitance limit that has no
  larger cell gets an sg13g2_buf_4 beside it, which then drives the net.
- Weak drivers. After the repair, a driver on a path within 0.05 ns of a
  miss whose output slews over 0.6 ns is sized to four or two times its
  drive, or gets a buffer.

On r11's routed database, timed with its SPEF alone, the useful-skew step
moved mac_product[17] from -0.070 to +0.012 ns and the interpolator's
product[17] from -0.009 to +0.075 ns with one buffer each.

Trial and run
=============

The ECO stage of commit b5d7fbd ran with 4 threads on a copy of r12's build,
whose stages up to the detailed route are the same by content at that
commit (``make eco``), and ``make signoff NUM_CORES=11`` then went on from
that build to the final database, the seal ring and fill, the sign-off
command and the own checks. This is r12b. It is not a clean run: its stages
before the ECO are r12's, and its ECO ran at 4 threads.

=====================================  ==================  ==================
Item                                   r12                 r12b
=====================================  ==================  ==================
setup before the ECO                   -0.312 ns           -0.312 ns
registers clocked later                none                17
slew buffers beside drivers            none                10 (and 10 sized)
weak drivers strengthened              none                0 in each round
after functional round 1               -0.249 ns           -0.080 ns
after functional round 2               -0.006 ns           +0.088 ns, TNS 0
pins over their slew limit (flow)      27                  none
=====================================  ==================  ==================

The first round's skew buffers went on line B's echo engine_ph0 z[0..14]
and line A's echo pair_digits[12..13]. Its repair left line B's ring
wr_frac[10] at -0.080 ns, which the second round's skew step did not take:
its hold at fast would have fallen to 0.100 ns, under the 0.2 ns kept
(FLW-0996). The second round's sizing touched 4 nets and ended at +0.088 ns.
The weak-driver step found no driver over 0.6 ns on a failing path in
either round, because the slew step and the repair had already taken them.

The sign-off command's timing and electrical checks on r12b's sealed and
filled GDS gave the following.

=====================================  ==================  ==================
Check                                  r12                 r12b
=====================================  ==================  ==================
setup, func, slow                      -0.0074 ns, 2 endp  +0.027 ns (line A's echo
                                                           cycle[6] to engine_ph1
                                                           acc_high[18])
hold, func, fast                       +0.148 ns (both     +0.226 ns
                                       modes)
hold, shift, fast                      met                 +0.149 ns
electrical                             27 slew misses      19 of 19 items pass
=====================================  ==================  ==================

The project's clock tree and lane window reports, run on r12b with the
sign-off SPEF, passed at both corners: core_clk skew 0.481 ns at slow
(r12: 0.468) and 0.239 ns at fast, insertion at most 2.708 ns (r12: 2.696).
The report takes the mean of early and late arrivals, while the ECO's guard
compares late arrivals, so the latest sink moved by 0.012 ns.

The slack check failed only on its pending row, under which nothing failed
any more, and the row was removed, as was the electrical row. By then the
checks design, placement, size, structure, bench, antenna, parasitics,
corners, grid, crossings, coverage, equiv, macros, constrained, clocks, sdc
and exceptions had passed too. The rest of r12b's sign-off (rtl, routing,
drc, lvs, gatesim, power, ir, mutants) and its floorplan, scan,
four-state and utilization checks had not ended when these figures were
recorded, and are not reported here.

A trial of global route without its repair (SKIP_INCREMENTAL_REPAIR) on
r12's tree database ran beside r12 with 4 threads and was stopped in its
detailed route after 3.3 hours, once the ECO had closed r12's misses; it
gave no figure.
