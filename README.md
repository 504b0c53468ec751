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

The design is **not signed off**. The RTL at HEAD re-phases the echo
replica after TRAIN (specification, section 4.5), and no finished layout
carries the re-phase. Run r31, `make signoff NUM_CORES=14` of commit 172e4cd
from an empty build folder, routed it with no overflow, no router
violation and every lane window inside its budget, but its ECO stage left
-0.717 ns of setup at slow (see "Open items"), so timing closure of the RTL
at HEAD is open. The last finished layout is release 1.3 (commit
c4f95c2, run r23, RTL of f741387), which lacks the re-phase. On release
1.3 a line trained with ECHO_CTRL.TRAIN can stay out of lock when its far
end's phase lies about half a symbol or more from the trained phase.

![Routed layout (r23, final database): SRAMs red, flip-flops dark blue, logic light blue, pad ring grey](runs/r23_routed.png)

## Targets

The specification's targets and the measured results are given in the
following table, with the runs listed in [runs/runs.rst](runs/runs.rst).
Bench figures come from `signoff run signoff/arneb_sru.toml --only
lock,design,bench,coverage,mutants` on commit 172e4cd (bench, 172e4cd).
Layout figures are release 1.3's, from the sign-off and own checks of r23,
`make signoff` of c4f95c2 resumed from r20's build at the power round
(runs/r23_power_eco.rst). EQ_TAPS is 8. The design is flat, so its sign-off
timing is flat timing.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Bench (bench check) | every item passes | 19 of 19 items pass | bench, 172e4cd |
| Frame length (FIGURE symbol_cycles) | at most 172 core cycles | 171 in the workload run. A frame with a re-phase pass is 172 cycles by the pass schedule (specification, section 2.2), not read from FRAME_MAX | bench, 172e4cd |
| Regeneration latency (FIGURE regen_symbols) | at most 36 symbols | 28.51 | bench, 172e4cd |
| DPLL loop latency | at most 344 core cycles | 157 by the frame schedule, and the assertion at 344 holds in every bench run | bench, 75250de |
| Lock after TRAIN with the far end 0.60 (line A) or 0.70 symbol (line B) from the trained phase (trainphase cases) | lock within 4,000 frames of the end of TRAIN | line A 465 and line B 546 frames at EQ_TAPS 8, and 478 and 508 frames at EQ_TAPS 16 | bench and `make check-trainphase EQ_TAPS=16`, 172e4cd |
| Coverage | 90% of lines and branches | 100% of lines, 99.66% of branches, with one reasoned exclusion | bench, 172e4cd |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30 (96.7%), 17 of 20 in the control draw (85%), survivors 11, 98, 100 and 103 | bench, 172e4cd |
| Power at the workload, typical corner (power check) | at most 130 mW | 129.83 mW (clock network 30.29, sequential 28.66, SRAMs 29.82, pads 26.90, combinational 14.15, leakage 0.08) | r23, c4f95c2 |
| Setup, func, slow corner, OCV, 225 ps | slack >= 0 | release 1.3 met, +0.0581 ns (sign-off's slack check, line B's echo engine z_oldest[1] to error[19]). RTL at HEAD not met, -0.717 ns after the ECO stage on the flow's extraction, line A's echo engines (not a sign-off figure) | r23, c4f95c2; r31, 172e4cd |
| Hold, func, fast corner, 50 ps | slack >= 0 | met, +0.1101 ns at fast over both modes (line A's Viterbi metric[39] to metric[3]'s scan input) | r23, c4f95c2 |
| Setup and hold, shift, 25 MHz | slack >= 0 | met (shift setup +16.29 ns at slow, shift output setup +1.451 ns, shift hold +0.1101 ns) | r23, c4f95c2 |
| Slew, capacitance, fanout | Liberty's and the SDC's | met (19 of 19 items), spi_miso within its pad's tables | r23, c4f95c2 |
| Clock pin slew at typical | 150 ps | met, 94.8 ps at most over 11,332 clock pins (clocks check, both modes) | r23, c4f95c2 |
| Port skew at port registers | the specification's skew | met (vcxo_ctrl budgeted at its pin, 2.0 to 9.5 ns after core_clk's edge) | r23, c4f95c2 |
| Routing on Metal1 to Metal5, no overflow | 0 overflow, 0 violations | no overflow, 0 router violations, no open. The routing check's top_layer item stays open on a 'tool:' row. RTL at HEAD: no overflow (Metal2 45.2%), 0 router violations | r23, c4f95c2 (global route r20); r31, 172e4cd |
| Per-lane windows (receive +-1.5 ns, 0.4 ns between lanes, transmit +-1.5 ns) | the specification's | transmit -0.808 to +0.571 ns at slow and -0.330 to +0.454 ns at fast (margins at least 0.692 ns), receive -0.759 to +0.891 ns at slow and -0.305 to +0.798 ns at fast (margins at least 0.609 ns), lanes of a port within 0.151 ns. RTL at HEAD after routing (before the ECO): every lane passes at both corners, margins at least 0.509 ns, lanes of a port within 0.157 ns | r23, c4f95c2; r31, 172e4cd |
| Insertion delay 3.5 ns, skew 0.6 ns core, 0.5 ns others | the specification's | insertion at most 3.019 ns (core_clk, slow), core_clk skew 0.407 ns at slow and 0.192 ns at fast, other clocks at most 0.314 ns | r23, c4f95c2 |
| Static IR drop | 3% per rail | passes (0.827%, 9.92 mV on VDD, 0.606% on VSS), fed from the supply pads, at 129.83 mW | r23, c4f95c2 |
| Utilization | 52% at the start | 52.33% at the start by the outline's count for the netlist of 172e4cd (cells 1,647,353 um2 with 12,382 flops at scan area, and SRAMs 484,040 um2, over a core of 2,104.32 x 1,935.36 um), 53.1% by check-floorplan on the floorplan database (tap and tie cells included), 56.2% placed. Release 1.3 uses 60.5% after routing (fill and decap left out, `make report-utilization`) | r31's outline stage and make ci, 172e4cd; r23, c4f95c2 |
| Die area (goal) | at most 7.29 mm2 | met, 7.286 mm2 (2,785 x 2,616 um), the outline of the RTL with the re-phase at 52% | outline, adf199d |
| Cell count | about 33,000 (plan estimate) | 85,006 logic cells of 1,227,811 um2 at EQ_TAPS = 8, buffers aside, on the RTL without the echo lag mend and the re-phase. The plan's size is corrected | synthesis, 15fe4d4 |
| Scan chains | four, shifted through | four chains of 2,816 to 2,817 flops shift through on the routed netlist | r23, c4f95c2 |
| Gate-level simulation | every bench run on both netlists | 24 of 24 pass (12 runs on the synthesized and the final netlist) | r23, c4f95c2 |
| DRC, LVS | no error | drc passes (the kit's main rules and density). The extra rule set, run alone on the same GDS, passes with no marker. Every LVS item passes (26 of 26) | r23, r23d, c4f95c2 |
| Netlist against the RTL (rtl check) | every register | passes (7 of 7). 521 of 35,650 compare points (among them the DPLL's centre_symbols and d_now registers) are not proved but rest on 64 random runs of 20,000 cycles without a difference | r23, c4f95c2 |

## Open items

Every check that is skipped, waived or unmet, and every known weakness, is
listed below.

### Sign-off and layout

- The routing check's top_layer item stays open on a 'tool:' row in
  signoff/pending, so r23 reads SIGNOFF OPEN. The check counts the 34 signal
  ports' TopMetal2 terminals over their bond pads as nets above Metal5,
  though the router is held to Metal5, and reads the same 34 nets on r11,
  r12, r14 to r17 and r21 to r23 (runs/r10_top_layer.rst). `signoff run
  --release` allows nothing open, so it was not run on r23.
- No layout of the RTL at HEAD has finished, so its timing, power, IR drop,
  clock trees, DRC, LVS and gate-level runs are not measured by the
  sign-off command. r31 (172e4cd) routed it with no overflow and no router
  violation, with the lane windows inside their budgets at both corners,
  and read -0.781 ns of setup at slow before its ECO stage and -0.717 ns
  after it, with hold at +0.148 ns over both modes (flow's extraction). The failing paths are line A's echo engines and its phase-0
  SRAM's write enable, and one product register of line B's re-phase. The
  placer split line A's replica multiplier (in the channel) from its input
  and output registers (below the phase-1 SRAM), so its paths cross the
  macro twice. Keeping the engines' registers in their channel is the next
  step, not yet tried (runs/r31_rephase_layout.rst). The re-phase's step
  itself passes at placement (runs/r30_rephase_timing.rst).
- The power goal (at most 130 mW) is unmeasured on the RTL at HEAD, whose
  re-phase adds registers, most of them behind inferred clock gates.
- The sign-off drc leaves the kit's extra rule set out (`extra_rules =
  false`), because one of its six parts ran for 3.2 hours on r07's layout,
  where the six parts found no marker. Run alone on release 1.3's filled
  GDS, it took 1.6 hours at three threads and found no marker
  (runs/r23_extra_drc.rst).
- The sign-off command does not check pad inputs for antennas, because the
  pad LEF gives no gate area. The kit's antenna deck, made stricter so that
  it credits no diode that only a higher metal joins, marks one gate on
  r23's filled GDS at a ratio of 202.0 against 200, the input of the
  shift-mode hold cell before line B's tap_held[0] scan input. It is not
  repaired.
- Release 1.3 meets the power goal by 0.17 mW (r23). Registers that rarely load and
  have no clock gate are the largest share left. `repair_timing
  -recover_power` in the last functional round drops itself on its setup
  loss (r16 -0.080 ns, r17 -0.104 ns, r20 -0.084 ns).
- Eight inferred clock gates enable their registers in 95% of cycles or
  more, so each costs about 4 uW more than the feedback logic it replaces.
  The group minimum of 8 bits comes from the Liberty's clock energies, not
  from the workload's duty.
- The balance brings a unit's gated and plain registers to the same median,
  not the same arrival. In r16's routed database line B's echo engine z[4]
  (plain) is clocked at 2.489 ns at slow and the gated acc_high[9] feeding
  it at 2.837 ns.
- The crossing list names the FIFO pointers' top bits after the binary
  pointer (rd_bin[3], wr_bin[3]), because synthesis keeps one register for
  both. A netlist that names them otherwise fails the crossings check.

### Function and review findings

- Review finding V2 (Arneb-SRU Design Review, section 5). A re-centring
  after a receive reset can leave the DPLL a symbol from the replica's
  phase, and the re-phase drops its reference at a re-centring and acts only
  from TRAIN to the next lock. At -22.1 dB one of five model seeds does not
  relock after a receive reset of 40 frames in lock (E1), and a receive
  reset after TRAIN delays lock to 1,285 frames (E2), both in model runs of
  the review only.
- Review finding L1 (E3). TRAIN with both far ends silent fits almost none
  of the echo, because the transmitter sends the silent line's few decision
  levels.
- Review row E5. Repeated fractional re-phases add their errors. The model
  runs made them only by near whole T/2 steps after hops.
- The echo retrain that a phase move starts is not rare in tracking. In the
  model a line is at MU = 13 in 22% to 31% of its frames at nominal rates,
  and always with the VCXO loop disabled and the VCXO 30 ppm from far end A.
  A repeated transmit word in a retrain raises line B's MSE to 2,553 (model,
  seed 2, a strict expected failure in tests/test_model.py), though the line
  keeps lock (design review, row P2).
- At the bench's offsets (AFEs 30 ppm and VCXO 70 ppm from line A's far end)
  the replica's lag after the first retrain can exceed 0.0078 T, because the
  VCXO's pull moves the sampling phase against the transmit frame
  (specification, section 3.5). No test checks it there, and no run checks
  the equalizer's taps over hours of tracking.
- The lag after a first lock at 100 ppm is measured at the ports only at
  EQ_TAPS 8. EQ_TAPS 16 rests on the model (0.0072 T,
  runs/echo_lag_mend.rst).
- The VCXO loop's proportional term turns the ring's one-cycle jitter into a
  frame-to-frame VCXO swing of about 8 ppm rms in the model, which drives u
  to both ends of its range at the bench's offsets (specification, section
  8.2). The board filter does not change this.
- A lock declared while the DPLL still pulls in loads its integrator almost
  to the bound (line B's DPLL_FREQ reads -31 just after lock with LOCK_THR
  at 0xFFFF in the regmap run's twin block). The specification allows it,
  and no test judges the recovery.

### Tests and mutants

- The echo unit bench still passes with the re-phase's zero gate on word
  k-2 of phase 1 (upcoming[0] in sru_echo) taken out in a copy of the RTL.
  By reading the RTL, at the start of a pass that word comes from the
  coefficient delay, which then holds what the previous pass read last,
  words 160 to 163, and those hold no coefficient. No listed case reaches a
  non-zero value there.
- Survivor 100 holds sru_echo's steadiness condition at 1, so a re-phase can
  fall while the DPLL still moves. The trainphase cases lock with it and no
  register shows a re-phase, so no bench run catches it. The echo unit bench
  catches it at frame 4,224, but the mutants check runs only the bench.
- Survivor 98 inverts `err_valid` as sru_fse's restart_held load condition.
  By reading the RTL, restart_held then rises before the restart frame's
  first tap write and falls in the next frame's pass, whose error is zero.
  The reset taps are written one frame early, less one update step, and only
  the next frame's decision, made out of lock with a lock count of zero,
  sees them a frame sooner. No port shows the difference.
- Survivor 11 drops the first reset stage of line A's receive FIFO, so the
  read side leaves reset one core_clk edge early. The pointers hold zero
  either way, because the CIC's first sample comes 16 words after the
  release, and a probe over eight bench runs found them at zero.
- Survivor 103 changes no output. vit_done is low only 14 to 37 cycles into
  an echo pass, while the engine's done flag is low from 1 to at least 168,
  and the line's done is the AND of both, so the frame end never moves. A
  probe over eight bench runs saw vit_done low with the pass done only
  before the pad reset acted.
- The mutants check's proof decides none of 11, 98 and 103 within its minute
  (75250de, where 98 and 103 are numbered 97 and 101).
- Coverage does not reach FRAME_MAX's clear in a frame end, the equalizer
  step's saturation at 31, or a phase-move retrain with RETRAIN_LEN = 0.
- The trainphase cases are not run on a netlist. The sign-off command allows
  twelve bench runs at most, so the cases end the relock run and lengthen it
  (17 s of simulation for the cases alone), and `make check-trainphase` runs
  them alone.
- The twelve bench runs take 67 to 90 s, over the 40 s that gate-level
  simulation and mutants assume.
- A step or slip inside the DPLL's pull-in makes no difference at the ports,
  because the retrain's count holds there, so the slips run checks both on a
  phase-move retrain. The relock run's echo-training part fails without the
  replica mend only with its framing part, and the lookahead run judges few
  FORCEs (runs/line_fault_mends.rst).
- The first-lock bound of 640 symbols is exceeded by seed 696 of the acquire
  run's search (654 symbols), which no listed run uses. In r23's bench and
  gate-level runs no wait for lock took more than 511 symbols.
- The DPLL unit bench checks pull_in and phase_moved with the occupancy
  within about half a sample of 8.0, so the move sum near the re-centring
  limit of 13.5 samples is not reached, and with the retrain held over a
  whole window, not only at the frame that closes it. The specification
  gives phase_moved's frame but not its cycle, so only the frame and the
  one-cycle width are checked.
- The loops run's gap for the VCXO loop's in-frame fault flag ends 0.5 to
  0.9 us after the 128th frame's tick, and the frame at least 1.2 us after
  it. A gap ending after the frame would pass without reaching the rule, so
  only a mutant run shows that the check reaches it.
- At the bench's 30 ppm the DPLL's lock-gain transfer is no better an
  estimate than zero, so at top level only the regmap run's twin comparison
  catches a wrong transfer sum. The DPLL unit bench checks it too.
- No listed run starts from a random state without `+cold`. On 87fdfcf's RTL
  (releases 1.0 to 1.2) the minresets run passed from such a start with
  seeds 1, 2, 3, 6, 7, 9, 11, 21, 22, 23 and 26, every other run with one.

## Releases

Release 1.3 (commit c4f95c2, run r23) is the last of four releases, and no
release is signed off. The commit, run, RTL and verdict of each release,
and how it is rebuilt, are given in [runs/releases.rst](runs/releases.rst).
The RTL changes only for a reason from a report, a review or a failing test.

## Tools

The project needs the `signoff` command (the project's sign-off),
OpenROAD with OpenROAD-flow-scripts, Yosys with `read_slang`, Verilator, Icarus
Verilog, KLayout with its Python module, and the IHP SG13G2 kit in
`$PDK_ROOT`. The Python checks need `pytest`.

## Use

The commands are given in the following table. Every stage reruns when the
content of its inputs changes, and writes into `build/flow/` unless `BUILD` is
given. Physical runs use `NUM_CORES` threads (6 unless given).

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

The test command is `make ci`.
