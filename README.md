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

The design is **not signed off**. The last complete sign-off run is r09:
`make signoff` from a clean checkout to a sealed, filled GDS and the whole
sign-off, SIGNOFF FAIL with 22 checks passed, drc among them. Each of its
misses has since been traced to its cause and fixed in the flow or the
constraints (runs/r10_*.rst). r10, a new `make signoff` from a clean
checkout with those fixes, reached the final database in the time
available, and the sign-off command's timing group ran on it: sdc, clocks
(vcxo_ctrl's port skew among them) and parasitics (every net routed and
annotated) pass. Its transmit lanes sit within 0.13 ns of their window's
centre at both corners, and the project's lane window and clock tree checks
pass. Functional setup at slow is still missed on line A's interpolator and
echo engine paths (-0.643 ns), and six pins exceed their slew limit after the
ECO. The misses are listed below and in `signoff/pending`. The design is
flat, so its sign-off timing is already flat timing.

![Routed layout (r10, after the ECO stage): SRAMs red, flip-flops dark blue, logic light blue, pad ring grey](runs/r10_routed.png)

## RTL freeze

The RTL is frozen at commit 169bd26. Synthesis of that commit (r07) gives
78,124 logic cells of 1,098,138 um2 (9,560 flip-flops before scan), 77,695
buffers of 773,412 um2, six SRAM macros of 484,043 um2 and 58 pad cells of
835,200 um2. A later RTL change needs a reason from a report, a review or a
failing test.

The one change since is in the assertions. Each module with assertions
(sru_dpll, sru_echo, sru_line) holds them off with a flag that its first
reset sets, because from a random start without `+cold` they fired at 5 ns on
state that no reset had set. Yosys reads sru_line, with its DPLL and echo
canceller, as 1,769 generic cells before and after the change once `chformal
-remove` has taken out the assertions, as the synthesis script does. The
mapped netlist still came out 3,620 um2 (0.3%) larger than r09's, as ABC's
mapping moves with any change of its input, and the outline derived from it
grew to 2,589 x 2,438 um, over the locked die area. The outline is therefore
frozen at the RTL freeze's 2,587 x 2,435 um (flow/outline.tcl), and the
starting utilization is 52.09%.

## Targets

The specification's targets and the measured results are given in the
following table. The runs are listed in [runs/runs.rst](runs/runs.rst). Bench
figures come from `signoff run signoff/arneb_sru.toml --only
lock,design,bench,coverage,mutants`. Layout figures of r09 come from `make
signoff` on a clean clone of b3d53d5, moved to 971b110 before its seal-fill
stage (runs/r09_release_run.rst). Figures of r10 come from the sign-off
command's timing group and the project's own checks on r10's final database
(runs/r10_clean_run.rst); routing, drc, lvs, IR, scan and gate-level
simulation were not run on r10, so their rows give r09.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Frame length (FIGURE symbol_cycles) | at most 172 core cycles | 171 | bench, 89215c9 |
| Regeneration latency (FIGURE regen_symbols) | at most 36 symbols | 28.51 | bench, 89215c9 |
| DPLL loop latency | at most 344 core cycles | 157 by the frame schedule; the assertion at 344 holds in every bench run | bench, 89215c9 |
| Coverage | 90% of lines and branches | 100% lines, 100% branches (one reasoned exclusion) | bench, 89215c9 |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 | bench, 4dcd69e |
| Setup, func, slow corner, OCV, 225 ps | slack >= 0 | -0.643 ns (12 endpoints, TNS -4.243; line A's interpolator step[4] to acc[19]) | r10, af594de |
| Hold, func, fast corner, 50 ps | slack >= 0 | met (worst hold +0.145 ns over both modes) | r10, af594de |
| Setup and hold, shift, 25 MHz | slack >= 0 | met (shift hold -2.192 -> +0.145 ns in the flow's ECO, delays at endpoint pins) | r10, af594de |
| Slew, capacitance, fanout | Liberty's and the SDC's | 6 pins over their slew limit at slow (worst line B's echo_ph0 B_DIN[31], 0.848 ns against 0.595 ns); capacitance and fanout met, spi_miso within its pad's tables at 9.74 pF | r10, af594de |
| Clock pin slew at typical | 150 ps | met | r10, af594de |
| Port skew at port registers | the specification's skew | met (vcxo_ctrl's register on the core tree, budget from the mean arrival) | r10, af594de |
| Routing on Metal1 to Metal5, no overflow | 0 overflow, 0 violations | r09: 0 router violations, 46 nets left without wires by the functional ECO round; r10: no overflow, 0 router violations, every signal net routed by the flow's own check (the sign-off routing check not run); the ports' TopMetal2 terminals are counted above Metal5 | r09, 971b110; r10, af594de |
| Per-lane windows (receive +-1.5 ns, 0.4 ns between lanes; transmit +-1.5 ns) | the specification's | transmit -0.810 to +0.574 ns at slow, -0.330 to +0.454 ns at fast (margins at least 0.690 ns); receive -0.54 to +1.10 ns (margin 0.396 ns); lanes of a port within 0.085 ns | r10, af594de |
| Insertion delay 3.5 ns, skew 0.6 ns core, 0.5 ns others | the specification's | insertion at most 2.709 ns (core_clk, slow); core_clk skew 0.422 ns at slow, 0.255 ns at fast; other clocks at most 0.163 ns | r10, af594de |
| Static IR drop | 3% per rail | passes, fed from the supply pads, at 181.5 mW | r09, 971b110 |
| Utilization | 52% at the start | 52.1% by the frozen outline, 59.7% after routing (fill and decap left out, `make report-utilization`) | r10, af594de |
| Cell count | about 33,000 (plan estimate) | 78,124 logic cells at EQ_TAPS = 8; the plan's size is corrected | r07, 169bd26 |
| Scan chains | four, shifted through | four chains of 2,375 to 2,376 flops shift through on the routed netlist | r09, 971b110 |
| Gate-level simulation | every bench run on both netlists | 16 of 16 pass | r09, 971b110 |
| DRC, LVS | no error | drc passes (the kit's main rules and density; the extra rule set left out); LVS 26 of 27 items, 46 opens on the nets without wires | r09, 971b110 |

## Status

Closed:
- The specification (doc/spec.rst), the interface (doc/interface.rst) and the
  review table (doc/design_review.rst).
- A bit-true reference model (model/) with its tests and generated cases.
- Full-size RTL of every unit, frozen at 169bd26. EQ_TAPS is 8.
- A self-checking testbench written from the specification: all eight runs
  pass, and the Icarus four-state check passes. Coverage and mutants run in
  CI.
- Constraints for both modes, and the flow through synthesis, floorplan, pad
  ring, power grid, scan insertion, placement, clock trees, global and
  detailed routing, two ECO rounds, the final database, the kit's seal ring
  and a metal fill that follows the gaps between wires, with the
  placed-design and floorplan checks and the early sign-off.
- A `make signoff` run from a clean checkout to its verdict (r09, 4.4 h for
  the flow and the sign-off command, then the project's own checks).
- The late start of tracking in a lengthened offsets run (line A 1,920 frames
  after lock). The frequency added at lock was 3,912 short, and the equalizer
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
- The 1,201 drivers that the own reports read without parasitics in r08's
  sign-off SPEF are 1,007 clock tree dummy loads, 160 unused SRAM B_DOUT
  pins, 20 input ports and 14 output pad pins, none of which drives a routed
  wire. r09 read 1,283, of which 46 are the nets without wires below.

- The causes of r09's misses, found and fixed in the flow or the
  constraints, each with a run record (r10 takes them through a clean run):
  - the transmit lanes (runs/r10_lane_windows.rst): the launch registers
    had drifted 250 to 670 um from their pads once the flow stopped timing
    the lanes, and global placement had removed the forwarded clock's delay
    cell in r07 and r09 alike. The cells are now placed beside their pads,
    the delay cell is kept, and CI's floorplan check fails a placement that
    loses either (r09's fails it on 11 items).
  - the only setup miss (runs/r10_eco_rounds.rst): a 0.681 ns delay cell that
    the shift-mode hold round put at line B's echo_ph0 rd_data[1], ahead of
    its functional loads. Shift hold delays now go at each endpoint's pin.
  - the 46 nets without wires: each ECO round and the detailed route now
    stop on a signal net without wires, and a second functional round
    repairs on the extracted wires of the first.
  - vcxo_ctrl (runs/r10_vcxo_clock.rst): its budget counts from the mean
    clock arrival, as for any other register of the core, and its launch
    leaf is gone; the sdc check passes on r09's layout with it.
  - spi_miso (runs/r10_spi_miso.rst): its board load is 9.74 pF, the most
    that the tri-state pad's tables cover; electrical passes on r09's layout
    with it.

Open:
- Sign-off of the frozen design. r10 ran only the sign-off command's timing
  group; routing, lvs, drc, IR, gate-level simulation and the rest wait for
  a complete run. `signoff/pending` holds r10's setup and slew misses and
  r09's opens, which r10's own route check no longer finds.
- Functional setup at slow (r10, flow figures on its extracted wires): -0.781
  ns after the route, -0.501 ns after the first functional ECO round and
  -0.645 ns after the second, whose sizing read -0.303 ns by estimate but
  moved other paths once routed. The worst paths are line A's interpolator
  (acc[19], c1[19], c2[19]) and echo engine ph1 (mac_product, low_carry).
  The first round removes chained rebuffer cells and leaves long nets that
  only buffering mends, and the second round cannot buffer on the first
  round's partial global routes (RSZ-0074). The ECO must keep a round only
  when it improves the slack, and buffer in the second round on whole
  routes.
- Hand-off views (`make handoff`): the Liberty models that write_timing_model
  gives carry timing groups of txa_clk and txb_clk related to themselves,
  because the forwarded clocks are generated clocks on those output ports,
  and OpenSTA drops them on reading (four warnings a corner), so the
  read-back fails on r09. The LEF, both netlists, the SPEF of each corner,
  both SDCs and the GDS read back.
- runs/signoff.csv holds r09's main figures, written by `signoff run
  signoff/arneb_sru.toml -D flow=BUILD --record` on r09's build, and each
  later sign-off run is held within 2% of them. That run on r09 gave every
  failure under a pending row except the record row itself, now removed.
- The review findings V2 and the rest of V3 (Arneb-SRU Design Review, section
  5), which need echo coefficients that do not follow the DPLL's phase. In the
  model (`model/echo_phase.py`), a receive reset moved line B by one symbol
  and left the replica 2.5 dB above the echo until the retrain. TRAIN with an
  echo as strong as the far-end signal brought the replica only to -4.6 dB,
  because each line then transmits the other line's low-level decisions, and
  no line locked after it. With the phase held and a PRBS sent, which the RTL
  does not do, the replica reached -29 dB, but the far end's phase lay 0.08 T
  away, the residual rose to -17 dB and the line still did not lock.
- The routing check counts the 34 signal ports' terminals, which the pad
  flow draws on TopMetal2 over their bond pads, as nets above Metal5, and
  has no setting for a pad ring (runs/r10_top_layer.rst); the router itself
  is held to Metal5 and wrote no signal wire above it.
- The bench takes 44 to 51 s over its eight runs, against a guideline of
  40 s.
- Five mutant survivors: a receive FIFO synchronizer's first stage without
  reset, the VCXO loop's in-frame fault flag and the decoder's value tie rule
  (27 of 30 caught), none of which a port or register shows in the bench, and
  in the control draw the decoder's vit_done held at 1 (99) and line A's DPLL
  sum for the lock-gain transfer (107, 18 of 20).
  - 99 changes no output. vit_done is low only from 14 to 37 cycles after an
    echo pass starts, while the echo engine's own done flag is low from 1 to
    at least 168 cycles after it, and the line's done is the AND of both, so
    the frame end never moves. The command's proof does not decide it within
    its minute. A probe over all eight bench runs never saw vit_done low
    while the echo pass was done.
  - 107: the DPLL unit bench catches it, which the command does not count.
    The transfer is not a better frequency estimate than zero at the bench's
    30 ppm: in the offsets run line A's DPLL_FREQ read -8 and -3 just after
    lock, where the true offsets are about +30 and -30 ppm, so no founded
    register check separates it. A twin-line check that waits for lock
    catches it but adds about 300 symbols to the bench.
  - 103 (the 32-pair hop window reloaded as 48 after a normal close) is caught
    since the regmap run's twin block keeps every window out of lock and
    steps line A's far-end delay by half a symbol, and the DPLL unit bench
    checks the hop frames 32, 64 and 96 after a re-centring.
- Weaknesses found by probes and not yet mended. The first lock after reset
  came within 392 of its 400 symbols in a sweep of line B's far-end delay.
  With every lock wait split (line A first, as line B's re-acquisition
  does), the resets run passes its transmit reset but then fails because
  line A had not locked 400 symbols after the pad reset (MSE 988 against
  LOCK_THR 4096, both retrain bits set).
- At the bench's offsets (AFEs 30 ppm from line A's far end, VCXO 70 ppm from
  it) the replica's lag after the first retrain exceeds the budget of 0.0078 T
  in the model (0.0082 to 0.0158 T on line A, 0.0182 to 0.0236 T on line B),
  because the VCXO's pull moves the sampling phase against the transmit frame.
  No test checks the lag at these offsets. Line B stays in pull-in while the
  VCXO pulls, in the lengthened offsets run for more than 2,432 frames after
  lock. In that run and in the model, line A's integrator ended at 1,600 to
  1,700 after 2,400 frames against a line offset of 1,999, and the equalizer
  takes up the rest as a slow phase drift. Whether its taps stay in range
  over hours is not run.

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
| `make eco` | the ECO rounds on the routed database: two functional rounds for setup, slew and capacitance (flow/eco_func.tcl), then shift-mode hold (flow/eco.tcl); the lane windows of each stage go to `build/flow/windows/` |
| `make final`, `make seal-fill` | the final database and GDS, then the kit's seal ring and the metal fill |
| `make signoff` | everything above, then `signoff run signoff/arneb_sru.toml` and the project's own checks (`make own-signoff`: lane windows, clock trees, floorplan, scan shift, four-state, and the utilization after routing) |
| `make lane-report` | the per-lane window report of the final layout at both corners (doc/lane_windows.rst) |
| `make handoff` | GDS, netlists with and without supplies, LEF, Liberty and SPEF of each corner, and both SDCs, in `build/flow/handoff/`, each read back by the tool that consumes it (`make check-handoff`) |
| `make test-own-signoff` | each project check run on its bad input, which it must fail |
| `make check-bench` | `signoff run signoff/arneb_sru.toml --only lock,design,bench,coverage,mutants` |
| `openroad -python -exit flow/layout_picture.py DB PNG` | the layout picture of a saved database |

The sign-off run's drc runs the kit's main rule tables and its density
rules. The kit's extra rule set is left out (`extra_rules = false`), as a
release run of a design of this size does, because one of its six parts ran
for 3.2 hours on r07's layout. On that layout the six parts found no marker.

The test command is `make ci`.
