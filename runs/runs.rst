=====================
Arneb-SRU runs
=====================

Each run that decided something is listed in the following table, with its
record beside this file. Slack is at the slow corner (1.08 V, 125 C) with 5%
OCV and the specification's uncertainty. Before the clock tree the clocks are
ideal, so hold, overflow and DRC are not judged yet.

=====  ========  ==============  ===========  ============  ============  =====  ========  =====  ==================
Run    Commit    Stage reached   WNS (ns)     TNS (ns)      Hold (ns)     Ovfl   DRC       Util   Area
=====  ========  ==============  ===========  ============  ============  =====  ========  =====  ==================
r01    7be491b   synthesis       not timed    not timed     not timed     n/a    n/a       n/a    75,278 logic cells
r01    2e4be31   synthesis       not timed    not timed     not timed     n/a    n/a       n/a    74,450 logic cells
r02    8f3d65e   placement       -0.35 (1)    -35.1 (2)     not judged    n/a    n/a       54.3%  die 2,546 x 2,397 um
r03    75e428a   placement       -0.47 (1)    -58.2 (2)     not judged    n/a    n/a       54.3%  die 2,548 x 2,401 um
r04    d7b3402   placement       -0.34 (1)    -21.0 (2)     not judged    n/a    n/a       54.2%  die 2,552 x 2,404 um
r05    b0724f2   global route    +0.97 (3)    0.00 (3)      +0.03 (3)     0      n/a       54.5%  die 2,552 x 2,404 um
r06    b49baa9   sign-off        -1.006 (4)   -32.2 (4)     +0.05 (4)     0      0 (5)     59.0%  die 2,583 x 2,431 um
r07    0afec14   sign-off        -0.569 (4)   -8.12 (4)     +0.03 (6)     0      0 (5)     59.4%  die 2,587 x 2,435 um
r08    2bf4b38   sign-off (7)    -0.281 (4)   -1.14 (4)     met (8)       0      0 (5)     n/r    die 2,587 x 2,435 um
r09    971b110   verdict (9)     -0.088 (4)   -0.14 (4)     met (10)      0      0 (11)    n/r    die 2,587 x 2,435 um
r10    af594de   ECO (12)        -0.645 (13)  -3.94 (13)    +0.031 (14)   0      0 (5)     n/r    die 2,587 x 2,435 um
r11    f30fe41   verdict (15)    -0.070 (4)   -0.08 (4)     +0.145 (16)   0      0 (5)     60.0%  die 2,587 x 2,435 um
r12    fa31a27   verdict (17)    -0.007 (4)   -0.008 (4)    +0.148 (16)   0      0 (5)     58.8%  die 2,587 x 2,435 um
r12b   b5d7fbd   sign-off (18)   +0.027 (4)   0.00 (4)      +0.149 (16)   0      n/r       n/r    die 2,587 x 2,435 um
r13    71a5df1   tree (19)       -0.398 (3)   -1.7 (3)      n/r           n/a    n/a       n/r    die 2,587 x 2,435 um
r14    07c25ee   verdict (20)    -0.059 (4)   -0.059 (4)    +0.143 (16)   0      0 (5)     59.0%  die 2,587 x 2,435 um
r14c   d33b7f8   ECO round (21)  +0.050 (4)   0.00 (4)      +0.006 (22)   0      n/r       n/r    die 2,587 x 2,435 um
r14d   d33b7f8   verdict (23)    +0.050 (4)   0.00 (4)      +0.143 (16)   0      0 (5)     n/r    die 2,587 x 2,435 um
r15    c0907c0   verdict (24)    +0.050 (4)   0.00 (4)      +0.143 (16)   0      0 (5)     59.0%  die 2,587 x 2,435 um
r16t   40af3e6   tree (25)       n/r          n/r           n/r           n/a    n/a       n/r    die 2,587 x 2,435 um
r16    40af3e6   verdict (26)    -0.234 (4)   -1.09 (4)     +0.141 (16)   0      0 (5)     n/r    die 2,587 x 2,435 um
r17t   9450b14   tree, ECO (27)  n/r          n/r           n/r           n/a    n/a       n/r    die 2,587 x 2,435 um
r17    9450b14   verdict (28)    -0.038 (4)   -0.038 (4)    +0.146 (16)   0      0 (5)     56.1%  die 2,587 x 2,435 um
r17a   bc5c081   antenna (29)    n/r          n/r           n/r           n/a    0 (30)    n/r    die 2,587 x 2,435 um
r17s   694ac9d   shift ECO (31)  n/r          n/r           n/r           n/a    n/a       n/r    die 2,587 x 2,435 um
r18    694ac9d   ECO, GDS (32)   +0.068 (33)  0.00 (33)     +0.143 (33)   0      n/r       n/r    die 2,587 x 2,435 um
r19    6501aa0   route (34)      -0.314 (35)  -0.688 (35)   -0.084 (35)   0      0 (5)     59%    die 2,668 x 2,510 um
r20    f741387   GDS (36)        +0.0585      0.000         +0.147        0      0 (5)     60%    die 2,668 x 2,510 um
r21    c5e05b7   verdict (37)    +0.0585      0.000         +0.147        0      0 (5)     60%    die 2,668 x 2,510 um
r22    8440e75   verdict (37)    +0.0585      0.000         +0.147        0      0 (5)     60%    die 2,668 x 2,510 um
r23    c4f95c2   verdict (38)    +0.0581      0.000         +0.110        0      0 (5)     60.5%  die 2,668 x 2,510 um
r23d   c4f95c2   drc (39)        n/r          n/r           n/r           n/a    0 (39)    n/r    die 2,668 x 2,510 um
r24    958e59f   verdict (40)    +0.0581      0.000         +0.110        0      0 (5)     60.5%  die 2,668 x 2,510 um
r25    067700f   outline (41)    n/r          n/r           n/r           n/a    n/a       55.0%  die 2,668 x 2,510 um
r26    d904add   placement (42)  n/r          n/r           n/r           n/a    n/a       52%    die 2,725 x 2,563 um
r27    8eaa61e   tree (43)       -2.453 (43)  -581.5 (43)   n/r           n/a    n/a       52%    die 2,766 x 2,601 um
r28    adf199d   tree (44)       -0.597 (43)  -5.9 (43)     n/r           n/a    n/a       52%    die 2,785 x 2,616 um
r29    9c09f87   global route    -0.467 (43)  -4.2 (43)     n/r           n/a    n/a       52%    die 2,785 x 2,616 um
                 (45)
r30    0941c61   tree (46)       -0.658 (47)  n/r           n/r           n/a    n/a       52.4%  die 2,785 x 2,616 um
r31    172e4cd   ECO (48)        -0.717 (49)  -13.021 (49)  +0.148 (49)   0      0 (5)     60%    die 2,785 x 2,616 um
=====  ========  ==============  ===========  ============  ============  =====  ========  =====  ==================

(1) core_clk register paths. (2) All groups, ports included; see r02.
(3) After the clock tree, timed one corner at a time with parasitics
estimated from placement; hold at the fast corner.
(4) Sign-off timing with extracted parasitics, func mode; shift mode read
-2.36 ns setup and -0.33 ns hold (see r06). (5) Router violations. The kit's
DRC deck was first run on r07's GDS, after r08 started: metal density fails
(see r08).
(6) Func hold at fast; shift hold read -2.30 ns, before the ECO stage,
which r07 did not run.
(7) Clean rebuild by ``make signoff``; every check but drc finished.
(8) Func hold met at fast; shift hold -0.253 ns after the ECO stage. The
utilization after routing was not read for r08.
(9) ``make signoff`` from a clean clone of b3d53d5, moved to 971b110 before
seal-fill; SIGNOFF FAIL with 22 checks passed. (10) Func hold at fast and
shift hold met. (11) Router violations; the kit's deck (main rules and
density) passed. 46 nets were left without wires by the functional ECO
round (see r09).
(12) ``make signoff`` from a clean clone of af594de, moved to e55708c before
the eco stage, which was resumed by hand from its second functional round
after a fix (see r10_clean_run). The sign-off command was not run.
(13) The flow's own figures after the ECO's functional rounds, on its
extraction scaled as sign-off scales it; -0.501 ns after the first round.
(14) Func hold at fast in the flow; shift hold +0.145 ns after the ECO.
(15) ``make signoff`` from a clean clone of f30fe41 to its verdict and the
own checks, without a stop; SIGNOFF FAIL with 24 checks passed, every
failure a stale pending row, the record or the open setup miss (see
r11_clean_run). (16) Func hold at fast and shift hold, sign-off.
(17) ``make signoff`` from a clean clone of fa31a27 (Booth multipliers,
chain removal after the tree) to its verdict and the own checks, without a
stop; SIGNOFF FAIL with 24 checks passed, failing rtl, electrical (27 slew
misses) and record, with setup and the top layer open (see r12_clean_run).
Release 1.0.
(18) The ECO of b5d7fbd on a copy of r12's build, whose earlier stages are
the same by content, then ``make signoff NUM_CORES=11`` from there; only the
timing and electrical checks were read before the records were written
(see r12_eco_trial).
(19) ``make signoff`` from a clean clone of 71a5df1, stopped in global
routing because that commit still carried the rtl pending row; the figures
are the flow's after the tree. (20) ``make signoff`` from a clean clone of
07c25ee (the RTL's register names in the Viterbi units) to its verdict and
the own checks, without a stop; SIGNOFF FAIL with 25 checks passed, failing
slack, electrical (3 slew pins) and record, with the top layer open (see
r14_clean_run). (21) A third functional ECO round on a copy of r14's ECO
result at 4 threads; only the slack and electrical checks were run, on that
database without its shift-mode ECO, so shift hold was not met there
(-2.227 ns). (22) Func hold at fast, sign-off.
(23) r14c's database taken on through the shift-mode ECO, the final stage,
seal ring and fill in a copy of r14's build, then the whole sign-off: 27
checks passed, slack and electrical failing only on their stale pending
rows, routing open on its 'tool:' row (see r14_clean_run). (24) ``make
signoff`` from a clean clone of c0907c0 (three functional ECO rounds) to its
verdict and the own checks, without a stop; SIGNOFF OPEN with 28 checks
passed, only the top layer's 'tool:' row open, and 6 of 6 own checks
passing (see r15_clean_run). (25) Thirteen clock tree stages on copies
of r15's placement and of a placement of the gated netlist, each judged by
the clock tree report and the tree's power at the workload before any full
run; the tree and gate settings of m16r went into 40af3e6 (see
r16_tree_trials). (26) ``make signoff NUM_CORES=10`` from a clean clone
of 40af3e6 (clock gates and the new tree), read up to its ECO; the
sign-off command's timing, electrical and power checks on a copy of the ECO's
database read 109.73 mW (see r16_gated_run). Setup was -1.119 ns routed
before the ECO and +0.031 ns after its functional rounds, and the shift-mode
round's delay cells left the 7 misses. The final database and the whole
sign-off, run later from the same clone, gave SIGNOFF FAIL with 26 checks
passed, failing rtl (4 registers fed by the slicer's constant d_ext[0]),
slack and record, and core_clk skew 0.823 ns in the own checks (see
r17_trials). (27) Three clock tree stages and global routes on copies of
r16's placement, two shift-mode rounds and one power round on copies of its
ECO databases; their fixes went into 9450b14 (see r17_trials). (28) ``make
signoff NUM_CORES=10`` from a clean clone of 9450b14, the release run of
release 1.2. It was stopped once in its shift-mode ECO round and resumed
with the same command in the same clone and build, from the start of the
ECO stage, whose functional rounds repeated their first readings. SIGNOFF
FAIL with 26 checks passed: rtl stopped on its configuration (a [[retimed]]
pattern matching no register), setup at slow -0.038 ns at one endpoint
after the shift-mode round, and the top_layer and record rows open; 113.65
mW at the workload, core_clk skew 0.575 ns, and 6 of 6 own checks passing
(see r17_release_run). (29) Antenna diodes of flow/sram_diodes.tcl placed on
a copy of r17's routed database, the nets routed again, and the stricter
antenna deck run on the result (see r17_antenna_trial). (30) Router
violations; the deck marked no shape. (31) 694ac9d's flow/setup_budget.tcl and its
shift-mode round up to its repair_timing -hold, without routing, on a copy
of r17's last functional database: 19,614 nets closed to the hold buffers,
56 buffers placed, none on a closed net, shift hold +0.150 ns before routing
and its fourth functional round on a copy of r17's final routed
database: -0.038 to +0.022 ns with the flow's extraction, 3 cells sized up
(see r17s_shift_trial). (32) ``make signoff NUM_CORES=14
SIGNOFF_ARGS=--record`` of 694ac9d from a clean clone: every stage to the
sealed, filled GDS; the sign-off command's run was stopped after its
electrical check, and the build was not kept, so r18 has no verdict
(r18_release_run). (33) The flow's own OpenSTA with its extraction, func
mode, slow corner, after the fourth functional ECO round; shift hold
+0.143 ns at the same point; not sign-off figures. (34) ``make seal-fill
NUM_CORES=14`` of the mended RTL before the clear's holds, stopped in its
first ECO round (r19_mended_trial). (35) The flow's own OpenSTA with its
extraction on the routed database before the ECO, slow corner; hold is the
flow's worst min slack, before any hold repair of the ECO stage.
(36) ``make signoff NUM_CORES=14 SIGNOFF_ARGS=--record`` of the RTL with
the echo lag mend from a clean clone: every stage to the sealed, filled GDS;
slack and hold are the sign-off command's, whose run was stopped after its
power check, so r20 has no verdict (r20_mended_run).
(37) Sign-off of r20's final database in r20's build, with the testbench
of the commit named: r21 failed gatesim (steadyword from a random start)
and the power goal, r22 only the power goal, 130.44 mW against at most
130 mW (r22_signoff).
(38) ``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` of release 1.3
in a copy of r20's build, from the new power round on: SIGNOFF OPEN with
28 checks passed and only the 'tool:' row open, 129.83 mW (r23_power_eco).
(39) The drc check alone on r23's filled GDS with the kit's extra rule set
(863 rules): no marker; the routing check alone on the same database read
the same 34 top_layer nets (r23_extra_drc).
(40) ``make signoff NUM_CORES=12`` of release 1.3's design and flow from a
clean clone with an empty build folder: the same final database as r23,
byte for byte, and SIGNOFF OPEN with 29 checks passed, record included
(r24_clean_run).
(41) ``make signoff NUM_CORES=12`` of the first RTL with the echo re-phase:
the frozen outline put its netlist (1,515,092 um2 of cells, 11,714 flops at
scan area) at a starting utilization of 55.0%, and the run was stopped in
global placement; the outline was derived again at 52%.
(42) The same with the outline of r25's netlist and the re-phase limited to
a trained replica; stopped in placement when the bend term was added to
the re-phase step, which changed the RTL again (echo_rephase_mend).
(43) The same of the RTL with the bend term, stopped after the tree stage:
the flow's repair_timing report after the tree read -2.453 ns at slow and an
endpoint TNS of -581.5 ns, 1,254 endpoints failing, the worst at
rephase_coef, which 3730224 pipelines (echo_rephase_mend).
(44) The same of the three-cycle step, stopped after the tree stage: -0.597
ns and an endpoint TNS of -5.9 ns, 982 endpoints failing, the worst at
rephase_bend, whose adders 9c09f87 carry-saves (echo_rephase_mend).
(45) ``make signoff NUM_CORES=14`` of 9c09f87 from a clean clone with an
empty build folder: -0.467 ns and an endpoint TNS of -4.2 ns after the tree
stage, 853 endpoints failing, the worst still at rephase_bend. It stopped
in global routing, and its build was lost (echo_rephase_mend).
(46) The same of 0941c61, stopped in the tree stage's repair at -0.677 ns
(r30_rephase_timing).
(47) The re-phase's bend registers at placement, timed alone with
placement parasitics and ideal clocks (r30_rephase_timing).
(48) ``make signoff NUM_CORES=14`` of 172e4cd from a clean clone with an
empty build folder, stopped by the power round's error on the setup miss
(r31_rephase_layout). Its re-phase registers pass at
placement: +0.179 ns at rephase_bend (47).
(49) At the end of the ECO stage, on the flow's extraction, hold over both
modes. Before the ECO -0.781
ns, -14.107 ns and -0.144 ns, at global route -1.241 ns on global-route
parasitics. The failing paths are line A's echo engines, whose registers
the placer put below the phase-1 SRAM with their multiplier in the channel.

runs/signoff.csv is written by the sign-off command (``signoff run
signoff/arneb_sru.toml -D flow=BUILD --record``), here from the builds of
r11, r12, r14, r15, r17 and, for every figure, r23.
