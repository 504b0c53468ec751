# Arneb-SRU

Arneb-SRU is a two-line SHDSL regenerator DSP on a standalone IHP SG13G2 die.
It receives 16-TCPAM at 773.33 kbaud on line A and line B, decodes both, and
transmits each line's payload on the other line. Line A's recovered timing
steers the board VCXO, whose clock times transmit on both lines. Each line has
an AFE receive port with a 4:1 CIC, a cubic interpolator and DPLL, a T/2 LMS
echo canceller over 160 symbols on two 2P SRAMs, a fractionally spaced
equalizer, a modulo slicer, a 16-state trellis decoder, and a transmitter with
a Tomlinson-Harashima precoder and an 8x shaping filter. The core runs at
133.33 MHz, and the die holds six SRAMs and a pad ring.

The design is **not signed off**. The RTL of this commit adds the echo
replica's re-phase after TRAIN (section "Echo re-phase" below), which mends
a line that stayed out of lock when its far end's phase lay about half a
symbol from the phase at which TRAIN had fitted the replica. The mended RTL
has not been laid out to the end. Run r29 (`make signoff NUM_CORES=14` of
9c09f87 from an empty build folder) was in global routing at this commit,
and after its clock tree the repair read -0.467 ns of setup at slow, the
worst path ending at the re-phase's bend register, so the timing closure of
the mended RTL is open. The layout figures below are therefore release
1.3's, and release 1.3 (c4f95c2, the RTL of f741387) is the last finished
layout.

Release 1.3 is commit c4f95c2 with the views of run r23, the RTL of every line-fault mend and of the echo lag mend
laid out on a die of 2,668 x 2,510 um (section "Line-fault mends" below,
runs/r23_power_eco.rst). Its verdict is SIGNOFF OPEN with 28 checks
passed and only the routing check's top_layer item open, a fault of the
check that stands as a 'tool:' row in signoff/pending: it counts the 34
signal ports' TopMetal2 terminals over their bond pads as nets above
Metal5. Setup at slow reads +0.0581 ns, hold +0.1101 ns, power at the
workload 129.83 mW against the goal of at most 130 mW, and drc, lvs, ir,
gatesim, equiv, rtl, clocks, crossings and all six project checks pass.
Run r24 rebuilt the same final database from an empty build folder
(runs/r24_clean_run.rst). Release 1.2 (9450b14, run r17) and release 1.1 (c0907c0, run r15) carry
the RTL before the line-fault mends and are described below. The design is
flat, so its sign-off timing is already flat timing.

![Routed layout (r23, final database): SRAMs red, flip-flops dark blue, logic light blue, pad ring grey](runs/r23_routed.png)

## RTL freeze

The RTL was frozen at commit 169bd26, which releases 1.1 and 1.2 carry.
Release 1.3 carries the RTL of commit f741387, in which sru_dpll, sru_echo,
sru_echo_engine, sru_fse, sru_interp and sru_line mend five faults that were
shown at the ports of release 1.2 (section "Line-fault mends" below). The
RTL then stayed unchanged until the echo re-phase (commits 067700f,
d904add, 652fec6, b97aef1, 3730224 and 9c09f87, section "Echo re-phase"),
which release 1.3 does not carry. Synthesis of 169bd26 (r07) gave 78,124 logic
cells of 1,098,138 um2 (9,560 flip-flops before scan), 77,695 buffers of
773,412 um2, six SRAM macros of 484,043 um2 and 58 pad cells of 835,200 um2.
A later RTL change needs a reason from a report, a review or a failing test.

The first change after the freeze was in the assertions. Each module with
assertions (sru_dpll, sru_echo, sru_line) holds them off with a flag that
its first reset sets, because from a random start without `+cold` they fired
at 5 ns on state that no reset had set. Yosys reads sru_line, with its DPLL
and echo canceller, as 1,769 generic cells before and after the change once
`chformal -remove` has taken out the assertions, as the synthesis script
does. The mapped netlist still came out 3,620 um2 (0.3%) larger than r09's,
as ABC's mapping moves with any change of its input, and the outline derived
from it grew to 2,589 x 2,438 um, over the locked die area. The outline was
therefore frozen at the RTL freeze's 2,587 x 2,435 um (flow/outline.tcl),
with a starting utilization of 52.09%, until the line-fault mends below
added about 17,000 cells and the outline was derived again.

Since commit 8ed0ba5 synthesis maps each multiply to radix-4 Booth form. The
RTL is unchanged, and the netlist has 152,168 cells of 3,203,104 um2 against
156,620 of 3,207,732 um2 before, pads and SRAMs included
(runs/r11_booth_trial.rst).
Since commit 71a5df1 the Viterbi units' metric shift registers are mapped to
registers before Yosys's memory passes, so that they keep the RTL's names,
which the comparison of the netlist with the RTL needs (runs/r14_clean_run.rst).
The netlist then has 151,749 cells of 3,154,838 um2.

## Targets

The specification's targets and the measured results are given in the
following table. The runs are listed in [runs/runs.rst](runs/runs.rst). Bench
figures come from `signoff run signoff/arneb_sru.toml --only
lock,design,bench,coverage,mutants` and from the bench, coverage and
mutants checks of r23's sign-off run. Layout figures come from r23, `make
signoff` of c4f95c2 resumed from r20's build at the power round
(runs/r23_power_eco.rst): the sign-off command's checks and the project's
own checks on r23's final database. Release 1.2's figures (r17, 9450b14,
the RTL before the line-fault mends) are given where they differ in kind.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Frame length (FIGURE symbol_cycles) | at most 172 core cycles | 171 in the workload run; a frame with a re-phase pass is 172 by the pass schedule (specification, section 2.2), not read from FRAME_MAX | make ci, 5754254; bench, 75250de; r23, c4f95c2 |
| Regeneration latency (FIGURE regen_symbols) | at most 36 symbols | 28.51 | make ci, 5754254; bench, 75250de; r23, c4f95c2 |
| DPLL loop latency | at most 344 core cycles | 157 by the frame schedule; the assertion at 344 holds in every bench run | bench, 75250de |
| Coverage | 90% of lines and branches | 100% of 1,840 lines, 99.660% of 882 branches on the RTL with the echo re-phase (one reasoned exclusion; not reached: FRAME_MAX's clear in a frame end, the equalizer step's saturation at 31, and a phase-move retrain with RETRAIN_LEN = 0); release 1.3: 100% of 1,743 lines, 99.643% of 840 branches | make ci, 5754254; r23, c4f95c2 |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 17 of 20 in control on the RTL with the echo re-phase (survivors 0, 11, 98, 100 and 103); 29 of 30, 18 of 20 on release 1.3's RTL (survivors 11, 97 and 101); 28 of 30, 19 of 20 on r17's netlists before the mends | make ci, 5754254; r23, c4f95c2; r17, 9450b14 |
| Power at the workload, typical corner (power check) | at most 130 mW (release 1.2) | 129.83 mW: clock network 30.29, sequential 28.66, SRAMs 29.82, pads 26.90, combinational 14.15, leakage 0.08 (r22 on r20's database without the power round: 130.44 mW; release 1.2: 113.65 mW before the mends) | r23, c4f95c2; r22, 8440e75; r17, 9450b14 |
| Setup, func, slow corner, OCV, 225 ps | slack >= 0 | met: +0.0581 ns (sign-off's slack check, line B's echo engine z_oldest[1] to error[19]) | r23, c4f95c2 |
| Hold, func, fast corner, 50 ps | slack >= 0 | met: +0.1101 ns at fast over both modes (line A's Viterbi metric[39] to metric[3]'s scan input) | r23, c4f95c2 |
| Setup and hold, shift, 25 MHz | slack >= 0 | met (shift setup +16.29 ns at slow, shift output setup +1.451 ns, shift hold +0.1101 ns) | r23, c4f95c2 |
| Slew, capacitance, fanout | Liberty's and the SDC's | met (19 of 19 items); spi_miso within its pad's tables | r23, c4f95c2 |
| Clock pin slew at typical | 150 ps | met: 94.8 ps at most over 11,332 clock pins (clocks check, both modes) | r23, c4f95c2 |
| Port skew at port registers | the specification's skew | met (vcxo_ctrl budgeted at its pin, 2.0 to 9.5 ns after core_clk's edge) | r23, c4f95c2 |
| Routing on Metal1 to Metal5, no overflow | 0 overflow, 0 violations | no overflow, 0 router violations, no open; the check counts the 34 ports' TopMetal2 terminals over their bond pads above Metal5 (tool row) | r23, c4f95c2 (global route r20) |
| Per-lane windows (receive +-1.5 ns, 0.4 ns between lanes; transmit +-1.5 ns) | the specification's | transmit -0.808 to +0.571 ns at slow, -0.330 to +0.454 ns at fast (margins at least 0.692 ns); receive -0.759 to +0.891 ns at slow, -0.305 to +0.798 ns at fast (margins at least 0.609 ns); lanes of a port within 0.151 ns | r23, c4f95c2 |
| Insertion delay 3.5 ns, skew 0.6 ns core, 0.5 ns others | the specification's | insertion at most 3.019 ns (core_clk, slow); core_clk skew 0.407 ns at slow, 0.192 ns at fast; other clocks at most 0.314 ns | r23, c4f95c2 |
| Static IR drop | 3% per rail | passes (0.827%, 9.92 mV on VDD; 0.606% on VSS), fed from the supply pads, at 129.83 mW | r23, c4f95c2 |
| Utilization | 52% at the start | 51.96% at the start of r29 (9c09f87) by the outline derived from the netlist of 3730224; release 1.3: 52.12% at the start, 60.5% after routing (fill and decap left out, `make report-utilization`) | r29, 9c09f87; outline, 15fe4d4; r23, c4f95c2 |
| Die area (goal) | at most 6.70 mm2 | missed by the RTL with the echo re-phase: 7.286 mm2 (2,785 x 2,616 um) by its outline at 52%, listed in signoff/pending; release 1.3: 6.697 mm2 (2,668 x 2,510 um; goals check) | outline, adf199d; r23, c4f95c2 |
| Cell count | about 33,000 (plan estimate) | 85,006 logic cells of 1,227,811 um2 at EQ_TAPS = 8, buffers aside (67,523 at 4d54816, counted the same way); the plan's size is corrected | synthesis, 15fe4d4 |
| Scan chains | four, shifted through | four chains of 2,816 to 2,817 flops shift through on the routed netlist | r23, c4f95c2 |
| Gate-level simulation | every bench run on both netlists | 24 of 24 pass (12 runs on the synthesized and the final netlist) | r23, c4f95c2 |
| DRC, LVS | no error | drc passes (the kit's main rules and density); the extra rule set, run alone on the same GDS, passes with no marker; every LVS item passes (26 of 26) | r23, r23d, c4f95c2 |
| Netlist against the RTL (rtl check) | every register | passes (7 of 7); 521 of 35,650 compare points (among them the DPLL's centre_symbols and d_now registers) are not proved but rest on 64 random runs of 20,000 cycles without a difference | r23, c4f95c2 |

## Release 1.1

Release 1.1 is the design of commit c0907c0 with the views that `make
handoff` wrote from run r15's final database: the GDS with the kit's seal
ring and the metal fill, the netlist with and without supply pins, the LEF
abstract, Liberty models and SPEF for the slow, typical and fast corners,
and both SDC files. Every view's read-back passed (runs/r15_clean_run.rst).
The per-lane window report of r15 is in doc/lane_windows.rst and the
integration notes in doc/integration.rst. Later commits change only the
bench and documents.

`signoff run --release` was not run: it allows nothing open, and r15 leaves
the routing check's top layer open as a 'tool:' row. The bad cases of the
read-back and of the own checks failed as they must on r15. The kit's extra
DRC rule set was not run.
The die is not signed off.

Release 1.0 is commit fa31a27 with the views of r12, which left setup, slew
and the rtl check open (runs/r12_release.rst).

## Release 1.2

Release 1.2 recovers power with the RTL frozen. Its design is commit
9450b14 with the views that `make handoff` wrote from run r17's final
database (runs/r17_release_run.rst). Commit 40af3e6 infers 158 clock gates
at synthesis (sg13g2_slgcp_1, held open by scan_en in shift) and builds the
clock trees of sg13g2_buf_8 trunks and sg13g2_buf_4 leaves instead of the
tree builder's default sg13g2_buf_16 (specification, section 9.4;
runs/r16_tree_trials.rst). Commit 9450b14 mends what r16's routed database
showed: each gate sits at the centre of its registers and clocks at most 16
within 100 um, registers on branch nets see one leaf stage, SRAM clocks and
gates are clustered, the shift-mode delay cells stay within the functional
setup slack, and the last functional ECO round may size cells down for
power (runs/r17_trials.rst). The board's VCXO loop filter is derived in the
specification's section 8.2, and both SDC files stand alone.

r17 is `make signoff NUM_CORES=10` from a clean clone of 9450b14 with an
empty build folder. It was stopped once in its ECO stage and resumed with
the same command in the same clone and build; make began again at the ECO
stage, whose functional rounds repeated their first readings exactly. Its
verdict is SIGNOFF FAIL with 26 checks passed:

- rtl stopped on its own configuration: 9450b14 listed the slicer's
  constant decision bit under a pattern that matches no register of the
  RTL ('?' is no wildcard of the sign-off command). The next commit lists
  the two RTL names, u_core.u_line_a.d_ext[0] and u_core.u_line_b.d_ext[0];
  a whole sign-off run on r17's build with that commit's configuration
  passes every rtl item (7 of 8, the eighth failing only because the
  pending row had not yet been removed). 302 of its 30,448 compare points
  rest on 20,000 random cycles and are not proved: 298 registers the proof
  left undecided (the FSE's, interpolators', transmit ports' and slicers'
  product, filter and square registers, the precoders' feedback, and
  more) and the 4 registers fed by d_ext[0].
- setup at slow misses by 0.038 ns at one of 20,066 endpoints (line B's
  echo canceller decisions[31] to far_acc[25]). The path read +0.59 ns
  after the last functional ECO round. The shift-mode round's
  `repair_timing -hold`, which reads setup in shift mode only, then put
  hold40171, an sg13g2_dlygate4sd3_1 of 0.655 ns, on the decisions[31]
  net, in front of its functional load as well as the scan input it was
  placed for. The flow's own extraction of that round's database reads the
  same -0.038 ns. (r17's record first gave the cause as the round's
  re-routing, and the path as one without a delay cell.)
- the routing check's top_layer item, the 'tool:' row, and the record,
  which held release 1.1's figures until runs/signoff.csv was renewed from
  r17 (`signoff run ... -D flow=BUILD --record`).

Every other check passed, among them drc, lvs, ir (0.70% on VDD),
electrical (19 of 19), equiv, gatesim (16 of 16), crossings, clocks and
power, and all six own checks, with core_clk's skew at 0.575 ns at slow
against 0.6 ns and every lane window at both corners (receive margins at
least 0.691 ns, transmit at least 0.695 ns).

Power before and after, from the sign-off power check at the workload
(typical corner), is given in the following table by group. Release 1.1's
figures are r15's (c0907c0); r16 (40af3e6) is the first whole sign-off of
the gated design.

| Group | Release 1.1, r15 (mW) | r16 (mW) | Release 1.2, r17 (mW) |
|---|---|---|---|
| clock network | 71.8 | 20.92 | 24.89 |
| sequential | 45.7 | 23.65 | 23.65 |
| SRAMs | 29.8 | 29.76 | 29.76 |
| pads | 26.1 | 26.12 | 26.12 |
| combinational | 9.2 | 9.29 | 9.23 |
| leakage | 0.08 | 0.09 | 0.08 |
| total (goal at most 130) | 182.65 | 109.73 | 113.65 |

r17's clock network is 3.97 mW above r16's, for the gate copies (679 gates
against 176) and the clustered SRAM and gate balance (247 sg13g2_buf_8).
The shift-mode delay cells draw 0.150 mW, the functional hold cells 0.094
mW, and each echo SRAM 7.3 mW, since the echo canceller reads them in every
cycle. Power recovery after routing (`repair_timing -recover_power` in the
last functional round) sized 793 cells on r16's database and 777 on r17's,
and dropped itself both times when setup read -0.080 and -0.104 ns.

The views of r17's final database (GDS with seal ring and fill, both
netlists, LEF, Liberty and SPEF for three corners, both SDC files) were
written by `make handoff` in r17's clone and every read-back passed. The
lane window tables (doc/lane_windows.rst) and the integration notes
(doc/integration.rst) give r17's figures.

What was not run: `signoff run --release`, which allows nothing open; the
kit's extra DRC rule set; a second `make signoff` of the release commit.
Release 1.2 is not signed off.

Commit 694ac9d mends the setup miss at its cause: the shift-mode round
closes every net with less than 1.0 ns of functional setup slack to
`repair_timing`'s hold buffers (19,614 nets on r17's database; on a copy of
it, none of the round's 56 buffers then went on such a net and shift hold
before routing read +0.150 ns as before), and a fourth functional round
after the shift-mode round sizes cells only and clocks no register later
(on a copy of r17's result: -0.038 to +0.022 ns with the flow's
extraction, 3 cells sized up; shift hold not read; runs/r17s_shift_trial.rst).
Its `make signoff` run, r18, was stopped during its sign-off
run and has no verdict, so release 1.2's figures are r17's. After r18's
shift-mode round the flow's own extraction reads functional setup +0.068 ns
at slow (r17: -0.038 ns) and shift hold +0.143 ns, with none of that
round's 54 hold buffers on a closed net, and its fourth functional round
kept +0.068 ns; r18 reached its sealed, filled GDS, and its build was not
kept after the stop (runs/r18_release_run.rst).

bc5c081 gives each SRAM input on a long net an
antenna diode and every early SRAM clock pin its balance stage
(runs/r17_antenna_trial.rst). The stricter antenna deck marked no shape on
the diode trial's GDS, where r17's own filled GDS, without the diodes, has
four: B_ADDR[4] of both line B echo SRAMs at 261.5, 183.1 of it on the
shared net's Metal4 route. Neither change is in r17; both are in 694ac9d and its run r18.

Release 1.2 stays buildable from its commit: a clean clone checked out at
9450b14 with an empty `build/`, then `make signoff NUM_CORES=10` and `make
handoff`, which is how r17 and its views were made; its rtl check needs
signoff/arneb_sru.toml of commit 6e4ad01, which lists the RTL names.
Release 1.1 stays buildable the same way from c0907c0 with `make signoff
NUM_CORES=11` and `make handoff`, which is how r15 and its views were made.

## Line-fault mends

Five faults were shown at the ports of release 1.2's design. Each is mended
in the RTL, the specification, the interface and the reference model, and
each has a bench run that fails on the old RTL and passes on the new
(runs/line_fault_mends.rst). They are given in the following table.

| Fault | Mend | Bench run |
|---|---|---|
| After a forced forward slip, s1's last ring word could be one that the next sample had not reached | the interpolator's window lies two samples behind the DPLL position, and the line re-centres only below 3.5 or above 13.5 samples (specification, sections 3.3 and 3.4) | lookahead |
| A repeated transmit word made the echo update loop diverge, and the line dropped out | each update error has the move of the last five updates taken out (sections 4.2 and 4.3) | steadyword |
| A replica that was wrong when lock was lost stayed frozen, and the line never relocked | updates out of lock while the MSE is below 3 x LOCK_THR, and a clear of a replica that keeps the decisions random (section 4.2) | relock |
| A first acquisition could stall with the equalizer on wrong taps | after 2,048 frames without a lock count the equalizer returns to its reset taps (sections 3.5 and 5.1) | acquire |
| After a first lock at 100 ppm the sampling phase ramped against the transmit frame past the retrain, and the replica lagged 0.0085 T (budget 0.0078 T) | a pull-in phase of at most 512 frames after the gain of lock, in which the equalizer's step is 16 times smaller and the retrain's count holds, and a retrain whenever the mean occupancy of 128 frames moves 3/256 sample (sections 3.5, 4.2 and 5.1) | offsets (echo lag passes at +100 and -100 ppm) |

The RTL of the first four mends is that of commit 69ecdc5, and the echo
lag's mend is commit f741387 (runs/echo_lag_mend.rst). The first four cost about 17,000
cells, most of them in the echo canceller's delay correction: synthesis
gives 85,006 logic cells of 1,227,811 um2 against 67,523 of 1,013,117 um2
at 4d54816, buffers aside. At the frozen core the starting utilization
would be 56.5%, so the outline was derived again at 52% from the netlist of
8fae7db, before the clear's holds (84,467 cells), and 69ecdc5 starts at 52.12%:
a core of 1,987.20 x 1,829.52 um and a die of 2,668 x 2,510 um (6.697
mm2). The die-area goal of at most 6.70 mm2 follows this outline at the
same 52%.

Run r19 took the mended RTL before the clear's holds (6501aa0) through
detailed routing on the new die, with no overflow, no router violation and
every transmit lane window met at both corners after the tree, global and
detailed routing. Before the ECO stage the flow's own extraction read setup
-0.314 ns and hold -0.084 ns at slow (r18 read -1.354 ns there). It was
stopped in its first ECO round, so no sign-off figure exists for the
mended RTL (runs/r19_mended_trial.rst, runs/r19_routed.png).

Run r20 is `make signoff NUM_CORES=14` of f741387, the RTL with the echo lag
mend, from a clean clone. It routed with no overflow and no violation, every
transmit lane window met at both corners, and 60% of the core used after
routing, and it reached the sealed, filled GDS; its sign-off run was stopped
after the power check (runs/r20_mended_run.rst, runs/r20_routed.png). Two
sign-off runs on r20's build then reached verdicts (runs/r22_signoff.rst).
r21 failed gatesim, because the steadyword run gave line A less than the
first-lock bound of 640 symbols to show its payload after its reset (8440e75
waits for its lock), and the power goal. r22 failed only the power goal, at
130.44 mW.

## Release 1.3

Release 1.3 is commit c4f95c2 with the views that `make handoff` wrote from
run r23's final database (runs/r23_power_eco.rst, runs/r23_routed.png).
r23 adds a power round after the ECO stage (`make eco-power`,
flow/eco_power.tcl): the 105 stages inside the clock balance chains become
sg13g2_buf_4 in place of sg13g2_buf_8, since each drives only the next
stage, and their nets are routed again. Power at the workload fell from
130.44 to 129.83 mW, setup at slow read +0.0581 ns and hold +0.1101 ns, and
the verdict is SIGNOFF OPEN with 28 checks passed and only the 'tool:' row
open. Every read-back of the views passed. The lane window tables
(doc/lane_windows.rst) and the integration notes (doc/integration.rst) give
r23's figures.

r23 resumed r20's build: its stages up to the ECO have the same inputs as
c4f95c2's, so make began at the power round. Release 1.3 stays buildable
from a clean clone of c4f95c2 with an empty `build/`, then `make signoff
NUM_CORES=12` and `make handoff`. Run r24 is that `make signoff` from a
clean clone of 958e59f (c4f95c2's design and flow) with an empty build
folder. It rebuilt r23's final database byte for byte and a filled GDS of
the same layout, and its sign-off read SIGNOFF OPEN with 29 checks passed,
r23's figures and only the 'tool:' row open (runs/r24_clean_run.rst).
`signoff run --release` was not run, since it allows nothing open. The die
is not signed off.

## Echo re-phase

A line whose echo keeps the MSE at or above 3 x LOCK_THR is trained with
ECHO_CTRL.TRAIN while its far end is silent (specification, section 4.2).
The replica that TRAIN fits cancels the echo only near the sampling phase at
which it was fitted, and when the far end starts the DPLL moves the phase to
the far end's, by up to about 0.7 symbol. Up to release 1.3 nothing brought
the replica to the new phase: at an echo of 0.041 of the word on the
recovery table's path and a move of 0.60 symbol the line did not lock in
8,380 frames. The canceller now keeps the occupancy at which its replica
fits and, from TRAIN to the next lock, rewrites every coefficient at the
DPLL's phase once the phase holds still a quarter of a sample or more away
(specification, section 4.5; review finding V3, and the review of the
change in section 9 of the design review). The step moves whole T/2 steps
exactly and interpolates the fraction with a linear step and a bend term.

In the reference model every line with TRAIN and a move of 0.48 to 0.71
symbol now locks 364 to 595 frames after TRAIN, at -22.1 and -24 dB, over
eight echo delays, on the recovery table's path and at the word spacing,
and at both EQ_TAPS values, and up to -12 dB, the strongest echo that locks
at the trained phase (runs/echo_rephase_mend.rst). The bench's trainphase cases, at the end of the relock run, train each
line in turn with an echo of 0.05 of the word and start its far end 0.60
(line A) or 0.70 symbol (line B) from the trained phase. On the RTL of
release 1.3 neither line locks in the 4,000 frames after TRAIN; on the
mended RTL line A locks 465 and line B 546 frames after TRAIN, and 478 and
508 at EQ_TAPS = 16 (`make check-trainphase`, with `EQ_TAPS=16`).

The re-phase added 878 flops and its datapath: synthesis gives cells of
1,633,568 um2 against 1,426,882 um2 for the RTL before it. The outline
derived from that netlist at 52% is a core of 2,104.32 x 1,935.36 um and a
die of 2,785 x 2,616 um (7.29 mm2), over the die-area goal of 6.70 mm2,
which is the outline of the RTL before the re-phase. The die-area goal
stands in signoff/pending with that figure.

## Status

Closed:
- The specification (doc/spec.rst), the interface (doc/interface.rst) and the
  review table (doc/design_review.rst).
- A bit-true reference model (model/) with its tests and generated cases.
- Full-size RTL of every unit, with the echo re-phase that release 1.3 does
  not carry (sections "RTL freeze" and "Echo re-phase"). EQ_TAPS is 8.
- A self-checking testbench written from the specification: all twelve runs
  pass on the RTL and on both netlists (r23), and the Icarus four-state
  check passes. The trainphase cases, added to the relock run since, pass on
  the RTL at EQ_TAPS 8 and 16 and were not run on a netlist. Coverage and
  mutants run in CI.
- Constraints for both modes, and the flow through synthesis, floorplan, pad
  ring, power grid, scan insertion, placement, clock trees, global and
  detailed routing, the ECO rounds, the final database, the kit's seal ring
  and a metal fill that follows the gaps between wires, with the
  placed-design and floorplan checks and the early sign-off.
- A `make signoff` run from a clean checkout to its verdict and the own
  checks without a stop (r15, 4.0 h at 11 threads, sign-off and own checks
  included), with SIGNOFF OPEN and only the 'tool:' row open.
- The comparison of the netlist with the RTL (rtl check), which failed in
  r12 on the Viterbi units' high_metric registers. Yosys had widened each
  array to two 72-bit words, whose bits no longer carried the RTL's names.
  Synthesis now maps those registers before its memory passes, and r14's rtl
  check passes 7 of 7 items.
- Release 1.1: the design of c0907c0 with r15's views and read-back, the
  lane window tables and the integration notes (runs/r15_clean_run.rst).
- Power recovery with the RTL frozen (release 1.2): clock gates inferred at
  synthesis and a clock tree of sg13g2_buf_8 and sg13g2_buf_4 take the
  power at the workload from 182.65 mW (r15) to 113.65 mW (r17), within the
  goal of 130 mW, with hold, the electrical items, the trees, the lane
  windows, IR, drc and lvs still met (runs/r17_release_run.rst).
  Release 1.0 was fa31a27 with r12's views. Neither is signed off.
- The misses of r09 and r10 by class, each with a run record: opens (none in
  r11), the transmit lane windows (every lane within 0.13 ns of its window's
  centre), vcxo_ctrl's budget and port skew, spi_miso's load, the slew misses
  (a detour round line A's ring, and the shift-hold delay cells at SRAM
  pins), and the ECO rounds that made setup worse (now dropped).
- Hand-off views (`make handoff`) with every read-back passing on the final
  databases of r12 and r15, the Liberty models with an inverting arc from tx_clk on each
  forwarded clock. Both bad cases (a moved pin, and a lane wire lengthened
  in a copy of the database) fail their read-back and window report on r12.
- The late start of tracking in a lengthened offsets run on the RTL before
  the interpolator's window lag (line A 1,920 frames after lock). The
  frequency added at lock was 3,912 short, and the equalizer
  takes up part of the phase error during the pull-in, so the window means
  fall slowly. The specification (section 3.5) gives the pull-in at the
  bench's offsets, and a model test checks its frames.
- drc, with metal density, since the gap fill (r09). gatesim on both
  netlists from every start (r09): r08's recentre miss was the testbench's
  budget for line B's re-acquisition, not a missing reset.
- The resets run's miss on seven shaping-filter words a line. The TX reset
  holds the lanes low from the moment it asserts, as the specification
  gives, so it cuts the word on them. When the order of the status reads put
  the reset into a phase-0 word, the testbench took the cut word (-15360
  sent, -16384 taken) as the level of a new symbol and judged the symbol two
  back against it. The testbench now judges a word only once the next frame strobe
  follows it, and the resets run aims its transmit reset into a phase-0 word
  and expects one cut word a line. With the old rule that run fails on seven
  words a line.
- Runs from a random start without `+cold`. The RTL assertions wait for the
  first reset, and synthesis removes their flags with them. From such a start
  the minresets run passes with seeds 1, 2, 3, 6, 7, 9, 11, 21, 22, 23 and
  26 (1, 2, 3 and 6 stopped at 5 ns before), and each other run passes with
  one seed. A loop latency limit lowered to 120 cycles in a copy of the RTL
  still makes a_loop_latency fire after the first reset. No listed run starts
  this way.
- The sign-off of the mended RTL (release 1.3, r23): SIGNOFF OPEN with 28
  checks passed and only the 'tool:' row open, setup +0.0581 ns at slow,
  hold +0.1101 ns, power 129.83 mW against the goal of 130 mW after the
  power round, and all six own checks (runs/r23_power_eco.rst).
- Setup at slow on r17's final database missed by 0.03797 ns behind a
  delay cell of the shift-mode round's hold repair on a functional path.
  694ac9d keeps those buffers off such paths, and r23 reads +0.0581 ns.
- core_clk's skew on r17's final database was 0.575 ns at slow, with line
  B's echo_ph0 SRAM clock the earliest sink. bc5c081 gives every early SRAM
  clock pin its balance stage, and r23 reads 0.407 ns at slow.
- The 1,201 drivers that the own reports read without parasitics in r08's
  sign-off SPEF are 1,007 clock tree dummy loads, 160 unused SRAM B_DOUT
  pins, 20 input ports and 14 output pad pins, none of which drives a routed
  wire. r09 read 1,283, of which 46 are the nets without wires below.

Open:
- The echo retrain that a phase move starts is not rare in tracking: a
  line is at MU = 13 in 22% to 31% of its frames at nominal rates in the
  model, and always with the VCXO loop disabled and the VCXO 30 ppm from far
  end A. A repeated transmit word during a retrain raises line B's MSE to
  2,553 (model, seed 2; a strict expected failure in tests/test_model.py),
  though the line keeps lock (design review, row P2).
- The replica's lag after a first lock at 100 ppm is measured at the ports
  at EQ_TAPS = 8 only; EQ_TAPS = 16 rests on the model (0.0072 T of the
  budget of 0.0078 T, runs/echo_lag_mend.rst).
- The sign-off command allows at most twelve bench runs, so the trainphase
  cases end the relock run and lengthen it (17 s of simulation for the
  cases alone on the mended RTL). `make check-trainphase` runs them alone.
- The bench's twelve runs take 67 to 90 s together (over the 40 s that
  gate-level simulation and mutants assume). A step change or a slip inside
  the DPLL's pull-in phase makes no difference at the ports, because the
  retrain's count holds there, so the slips run checks both on a retrain
  that a phase move started. The relock run's echo-training
  part does not fail without the replica mend unless its framing part runs
  too, the lookahead run judges few of its spaced FORCEs, and the bench's
  first-lock bound of 640 symbols was exceeded by one start of the acquire
  run's search (seed 696, 654 symbols), which no listed run uses
  (runs/line_fault_mends.rst). In r23's bench and gate-level runs no wait for
  lock took more than 511 symbols.
- The DPLL unit bench checks pull_in and phase_moved with the occupancy
  within about half a sample of 8.0, so the move sum near the re-centring
  limit of 13.5 samples is not reached, and with the retrain held over a
  whole window, not only at the frame that closes it. The specification
  gives phase_moved's frame but not its cycle, so only the frame and the
  one-cycle width are checked.
- Sign-off. r23, release 1.3's run, reads SIGNOFF OPEN, r17 (release 1.2)
  read SIGNOFF FAIL and r15 (release 1.1) SIGNOFF OPEN, so the design is
  not signed off while the 'tool:' row below stands.
- The power goal is met by 0.17 mW (r23: 129.83 mW against 130 mW). The
  line-fault mends added 16.8 mW, most of it in the echo canceller's 795
  more flops a line and their clock tree (runs/r22_signoff.rst). Registers
  that rarely load and have no clock gate remain the largest share that a
  new layout could recover.
- The rtl check passes on r23 (7 of 7), but 521 of its 35,650 compare
  points (among them the DPLL's centre_symbols and d_now registers) rest
  on 64 random runs of 20,000 cycles and are not proved. On r17 it stopped
  on its own configuration, which the commit after release 1.2 mended.
- Power recovery after routing: the last functional round's
  `repair_timing -recover_power` sized 793 cells on r16's database and 777
  on r17's, which then read -0.080 and -0.104 ns of setup, so the round
  dropped itself both times, and again in r20 (-0.084 ns). r23's power
  round after the ECO changes only the balance chains' inner stages.
- Antennas at SRAM inputs: the stricter antenna deck on r16's GDS marked
  line B's echo SRAMs, B_DIN[8] of echo_ph0 (ratio 201.7 in the macro's own
  Metal2) and B_ADDR[4] of both phases (261.5, of which 183 on the shared
  net's Metal4 route). On r17's filled GDS the same deck marks B_ADDR[4] of
  both phases again (261.5, no diode), and B_DIN[8] no longer (its net's
  route changed). The flow now places an antenna diode
  in front of every SRAM input whose net spans more than 150 um; on r17's
  routed database that gave 140 diodes and no marker of the deck
  (runs/r17_antenna_trial.rst). The fix is not in r17; it is in r20 and
  r23. On r23's filled GDS the same deck marks no SRAM input, and one gate
  elsewhere: the input of a shift-mode hold delay cell in front of line B's
  equalizer register tap_held[0] at its scan input, at a ratio of 202.0
  against 200
  (runs/r23_power_eco.rst). It was not repaired.
- The gated units mix gated and plain registers, which the balance brings
  to the same median but not to the same arrival: in r16's routed database
  line B's echo engine register z[4] (plain tree) is clocked at 2.489 ns at
  slow and the gated acc_high[9] that launches into it at 2.837 ns.
- Eight inferred gates enable their registers in 95% of cycles or more, so
  each costs about 4 uW more than the feedback logic it replaced. The
  minimum group of 8 bits is chosen from the Liberty's clock energies, not
  from the workload's duty.
- The starting utilization of the gated netlist is 0.502 against the
  outline frozen at 52% and the floorplan check's band of 0.50 to 0.54.
- The crossing list names the FIFO pointers' top bits after the binary
  pointer (rd_bin[3], wr_bin[3]), because synthesis keeps one register for
  the Gray and the binary top bit and names it after either. A netlist that
  names them otherwise fails the crossings check on a name that matches
  nothing, never silently.
- The VCXO loop's proportional term turns the ring's one-cycle jitter into
  a frame-to-frame swing of the VCXO of about 8 ppm rms in the reference
  model, which drives u to both ends of its range at the bench's offsets
  (specification, section 8.2). The board filter does not change this.
- `signoff run --release` was not run on r15, r17 or r23. It allows nothing open,
  so it cannot pass while the 'tool:' row stands.
- The routing check's top_layer item (`signoff/pending`, a 'tool:' row): it
  counts the 34 ports' TopMetal2 terminals over their bond pads as nets above
  Metal5 (runs/r10_top_layer.rst), and read the same on r11, r12, r14, r15,
  r16, r17, r21, r22 and r23 (signoff 1.6d). The check was run again with
  signoff 1.6d on r14d's final database, and alone on r17's build, on
  r20's routed database and on r23's final database (`signoff run
  signoff/arneb_sru.toml --only routing`), each time with the same 34 nets
  and every other routing item passing.
- runs/signoff.csv holds r23's figures, written by its whole `signoff run
  signoff/arneb_sru.toml -D flow=BUILD --record`. Each later sign-off run
  is held within the file's margins of them, and r24's run, which compared
  rather than wrote it, passed all 18 record items.
- Review finding V2 (Arneb-SRU Design Review, section 5): a re-centring
  after a receive reset can leave the DPLL a symbol from the replica's
  phase, and the re-phase drops its reference at a re-centring and acts only
  from TRAIN to the next lock. At an echo of -22.1 dB one of five model seeds
  did not relock after a receive reset of 40 frames in lock, and a receive
  reset after TRAIN delayed the lock to 1,285 frames (review rows E1 and E2,
  model runs of the review only). The rest of V3, TRAIN with both far ends
  silent, stays open as L1: TRAIN then fits almost nothing, because the
  transmitter sends the silent line's few decision levels.
- Repeated fractional re-phases add their errors (review row E5). The model
  runs made them only by near whole T/2 steps after hops.
- The die-area goal: the outline of the RTL with the re-phase is 7.29 mm2
  against 6.70 mm2 (signoff/pending).
- Two mutant survivors in the echo re-phase. 100 holds the steadiness
  condition at 1, which lets a re-phase fall while the DPLL is still
  moving, and 0 sets bit 16 of the zero that stands for word -1's phase-0
  coefficient in the first word's step. The trainphase cases still lock
  with either, and no register shows a re-phase, so no bench run catches
  them. The echo unit bench does (100 at frame 4,224 of its ramp, 0 at
  frame 4,449), but the mutants check runs only the bench. In the make ci
  run on 5754254 the mutants check caught 28 of 30, 17 of 20 in the control
  draw, with survivors 0, 11, 98, 100 and 103 (98 and 103 are 97 and 101
  below, numbered anew).
- Timing of the re-phase step: r29's tree stage left -0.467 ns at slow on
  the path from word k+2's SRAM read register and the engines' coefficient
  delay through the selection and the bend's adder (runs/runs.rst). The
  ECO stage had not run when this commit was made.
- Three mutant survivors on the mended RTL (75250de): 11 and 101 (99 before
  the mends), described below, which change no output, and 97, which
  inverts `err_valid` as the load condition of sru_fse's restart_held. By
  reading the RTL, restart_held then rises two cycles after the decision of
  the frame that raises restart, before that frame's first tap write, and
  falls in the next frame's pass, whose error is zero. The reset taps are
  therefore written one frame early, less one update step, and only the
  next frame's decision, made while the line is out of lock with a lock
  count of zero, sees them one frame sooner. No port shows the difference,
  so no bench run can catch it. Before the mends the three
  survivors were 11, 30 and 99, 28 of 30 caught and 19 of 20 in the control
  draw. The command's proof decides none of them within its minute.
  - 11: rx_rst_n resets both sides of line A's receive FIFO, and without
    the first stage's reset the read side leaves reset one core_clk edge
    after the release instead of two. Its pointers and their synchronizer
    hold zero either way, because the CIC gives its first sample only after
    16 words (128 rx_clk cycles) from the release, so the first write comes
    long after both releases. A probe over all eight runs found both pointers
    and the synchronized one at zero in every such release.
  - 30: butterfly f writes states f and f + 8, and each of its two
    predecessors reaches them through subsets 0 and 3, or 1 and 2. For every
    y the signs of bm0 - bm3 and bm1 - bm2 agree (all 32,768 values of y
    modulo 32 levels, with the RTL's branch arithmetic), and the normalized
    metrics stay within 4 x 16,384, far from the 18-bit wrap. In each symbol
    the smaller new metric therefore lies in the low state of every
    butterfly, or in the high state of every butterfly. The minimum search
    takes the butterflies in order, so a later candidate never has the lower
    index and the tie clause decides nothing, with or without the mutant. A
    probe over all eight runs saw the mutated comparison differ in no ranking
    cycle.
  - 99 (101 on the mended RTL): vit_done is low only from 14 to 37 cycles after an echo pass starts,
    while the echo engine's own done flag is low from 1 to at least 168
    cycles after it, and the line's done is the AND of both, so the frame
    end never moves. A probe over all eight runs saw vit_done low while the
    echo pass was done only at the first core_clk edge of the cold run,
    before the pad reset had acted.
  - 27 (the VCXO loop's in-frame fault flag) is caught by the loops run.
    There LOCK_THR is written back after a frame's decision, line A's words
    stop so that a sample goes missing just before the tick of the 128th
    frame and returns within it, and STATUS, read with tx_clk stopped after
    that frame, must show LOCK_A with VCXO_HOLD still set (Arneb-SRU
    Specification, section 8.2). With the mutant the loop restarts in that
    frame and VCXO_HOLD reads 0. The gap is timed from the transmit
    monitor's symbol times. By the AFE word and CIC timing the sample is
    flagged missing 0.2 to 0.5 us before the tick and returns 0.5 to 0.9 us
    after it, while the frame ends at least 1.2 us after the tick. A gap
    that ended after the frame would still pass without reaching the rule,
    so only a mutant run shows that the check reaches it.
  - 107 (line A's DPLL sum for the lock-gain transfer) is caught by the
    regmap run. Its twin block resets both lines with LOCK_THR at 0xFFFF, so
    both gain lock 128 frames later while Gardner's detector still pulls, and
    then compares their registers. With the mutant line A's DPLL_FREQ read 1
    against -31 on line B. The DPLL unit bench checks the transfer as well.
    At the bench's 30 ppm the transfer is no better a frequency estimate
    than zero (in the offsets run line A's DPLL_FREQ read -8 and -3 just
    after lock, against about +30 and -30 ppm), so only the twin comparison
    separates it at top level.
  - 103 (the 32-pair hop window reloaded as 48 after a normal close) is caught
    since the regmap run's twin block keeps every window out of lock and
    steps line A's far-end delay by half a symbol, and the DPLL unit bench
    checks the hop frames 32, 64 and 96 after a re-centring.
- The sign-off command does not check the pads' inputs for antennas, since
  the pad LEF gives no gate area. The kit's antenna deck, made stricter so
  that it credits no diode that only a higher metal joins, marked no pad on
  the GDS of r14d or r15. It marked three inputs against the limit of 200,
  with no diode: one near the west end of each of line A's two echo SRAMs
  (201.7, the charge on Metal2) and one of the register x_line[0][2] in line
  A's echo canceller (200.3, on Metal3) (runs/r15_clean_run.rst). They were
  not repaired.
- A lock declared while the DPLL still pulls in loads the integrator almost
  to its bound. With LOCK_THR at 0xFFFF line B's DPLL_FREQ read -31 just
  after lock in the regmap run's twin block. The specification allows this,
  and no test judges how long the loop takes to recover from it.
- At the bench's offsets (AFEs 30 ppm from line A's far end, VCXO 70 ppm from
  it) the replica's lag after the first retrain can exceed the budget of
  0.0078 T, because the VCXO's pull moves the sampling phase against the
  transmit frame. The model's lags and tracking frames at these offsets are
  given in the specification's pull-in table (section 3.5). No test checks
  the lag at these offsets, and no run checks whether the equalizer's taps
  stay in range over hours of tracking there.

## Tools

The project needs the `signoff` command (the project's sign-off),
OpenROAD with OpenROAD-flow-scripts, Yosys with `read_slang`, Verilator, Icarus
Verilog, KLayout with its Python module, and the IHP SG13G2 kit in
`$PDK_ROOT`. The Python checks need `pytest`.

## Use

The commands are given in the following table. Every stage reruns when the
content of its inputs changes, and writes into `build/flow/` unless `BUILD` is
given. Physical runs use `NUM_CORES` threads (6 unless given; r07 to r09 used 12).

| Command | Result |
|---|---|
| `make ci` | the checks of every landing: model tests, unit benches, bench with coverage and mutants, four-state simulation, and the flow through placement with its checks and the early sign-off |
| `make place` | synthesis, floorplan and placement |
| `make cts`, `make grt`, `make route` | the clock trees with repair against them, global route with its congestion picture, detailed route with fill cells |
| `make eco` | the ECO rounds on the routed database: three functional rounds for setup, slew and capacitance (flow/eco_func.tcl: useful skew at failing registers, larger cells or buffers beside weak drivers, sizing), each dropped when it ends worse than its input, then shift-mode hold (flow/eco.tcl); the lane windows of each stage go to `build/flow/windows/` |
| `make eco-power` | the power round after the ECO (flow/eco_power.tcl): the stages inside the clock balance chains become sg13g2_buf_4, and their nets are routed again |
| `make final`, `make seal-fill` | the final database and GDS, then the kit's seal ring and the metal fill |
| `make signoff` | everything above, then `signoff run signoff/arneb_sru.toml` and the project's own checks (`make own-signoff`: lane windows, clock trees, floorplan, scan shift, four-state, and the utilization after routing) |
| `make tree-power TREE_ODB=DB ACTIVITY=FILE` | the power of a clock tree stage's database at the workload (typical corner, placement parasitics), with the activity file of an earlier sign-off run; gated registers take their gate's duty from that run's registers |
| `python3 flow/power_groups.py build/signoff/arneb_sru` | the sign-off power check split by cell class, unit and flop load |
| `python3 model/vcxo_filter.py` | the board's VCXO loop filter against the loop's phase margin and the modulator's ripple (specification, section 8.2) |
| `make lane-report` | the per-lane window report of the final layout at both corners (doc/lane_windows.rst) |
| `make handoff` | GDS, netlists with and without supplies, LEF, Liberty and SPEF of each corner, and both SDCs, in `build/flow/handoff/`, each read back by the tool that consumes it (`make check-handoff`) |
| `make test-own-signoff` | each project check run on its bad input, which it must fail |
| `make check-bench` | `signoff run signoff/arneb_sru.toml --only lock,design,bench,coverage,mutants` |
| `make check-trainphase` (`EQ_TAPS=16` for the larger equalizer) | the bench's trainphase cases alone, lock after TRAIN and a far-end phase 0.60 and 0.70 symbol away, from a copy of sru_pkg at the EQ_TAPS given |
| `python3 model/echo_faults.py phase` (`--port`, `--eq-taps 16`, `--db`, `--far-phase`) and `python3 model/echo_faults.py step` | the model's frames to lock after TRAIN against the far end's phase, and the re-phase step's error (specification, sections 4.2 and 4.5) |
| `openroad -python -exit flow/layout_picture.py DB PNG` | the layout picture of a saved database |

The sign-off run's drc runs the kit's main rule tables and its density
rules. The kit's extra rule set is left out (`extra_rules = false`), as a
release run of a design of this size does, because one of its six parts ran
for 3.2 hours on r07's layout. On that layout the six parts found no marker,
and on release 1.3's filled GDS the drc check with the extra rule set took
1.6 hours at three threads and found none (runs/r23_extra_drc.rst).

The test command is `make ci`.
