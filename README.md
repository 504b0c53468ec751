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

The design is **not signed off**. The frozen RTL has been rebuilt from a
clean checkout by `make signoff`, routed, sealed and filled (r08), and every
check of the sign-off run but drc finished on that layout; drc was cut off
by time, and fails metal density on r07's layout. The misses are listed
below and in `signoff/pending`. The design is flat, so its sign-off timing
is already flat timing.

![Routed layout (r08): SRAMs red, flip-flops dark blue, logic light blue, pad ring grey](runs/r08_routed.png)

## RTL freeze

The RTL is frozen at commit 169bd26. Synthesis of that commit (r07) gives
78,124 logic cells of 1,098,138 um2 (9,560 flip-flops before scan), 77,695
buffers of 773,412 um2, six SRAM macros of 484,043 um2 and 58 pad cells of
835,200 um2. A later RTL change needs a reason from a report, a review or a
failing test.

## Targets

The specification's targets and the measured results are given in the
following table. The runs are listed in [runs/runs.rst](runs/runs.rst). Bench
figures come from `signoff run signoff/arneb_sru.toml --only
lock,design,bench,coverage,mutants`. Layout figures of r08 come from the
sign-off command in `make signoff` on a clean clone of 2bf4b38
(runs/r08_clean_rebuild.rst); its own checks (lane windows, clock trees,
scan shift) did not run, so those rows stay at r07.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Frame length (FIGURE symbol_cycles) | at most 172 core cycles | 171 | bench, 89215c9 |
| Regeneration latency (FIGURE regen_symbols) | at most 36 symbols | 28.51 | bench, 89215c9 |
| DPLL loop latency | at most 344 core cycles | 157 by the frame schedule; the assertion at 344 holds in every bench run | bench, 89215c9 |
| Coverage | 90% of lines and branches | 100% lines, 100% branches (one reasoned exclusion) | bench, 89215c9 |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 | bench, 06e6b3c |
| Setup, func, slow corner, OCV, 225 ps | slack >= 0 | -0.281 ns (14 endpoints in the echo engines); vcxo_ctrl output -0.318 ns | r08, 2bf4b38 |
| Hold, func, fast corner, 50 ps | slack >= 0 | met | r08, 2bf4b38 |
| Setup and hold, shift, 25 MHz | slack >= 0 | setup met; hold -0.253 ns at slow, -0.227 ns at fast after the ECO stage (from -2.30 ns on r07) | r08, 2bf4b38 |
| Slew, capacitance, fanout | Liberty's and the SDC's | 5 slew pins (echo mac_product D 2.64 ns against 2.507), capacitance of a ring SRAM output (94 fF against 64) and the spi_miso pad (10.25 pF against its tables' 10 pF), fanout met | r08, 2bf4b38 |
| Clock pin slew at typical | 150 ps | 3 pins over, worst 208 ps | r08, 2bf4b38 |
| Routing on Metal1 to Metal5, no overflow | 0 overflow, 0 violations | 0 router violations after route and ECO; sign-off's routing rules, opens and shorts pass; antenna passes; the bond pads' TopMetal2 shapes are counted above Metal5 | r08, 2bf4b38 |
| Per-lane windows (receive +-1.5 ns, 0.4 ns between lanes; transmit +-1.5 ns) | the specification's | receive -0.60 to +1.11 ns, transmit -0.07 to +1.10 ns, lanes within 0.22 ns, both corners | r07, 0afec14 |
| Insertion delay 3.5 ns, skew 0.6 ns core, 0.5 ns others | the specification's | core_clk 2.744 ns, skew 0.498 ns; others at most 1.535 ns and 0.215 ns | r07, 0afec14 |
| Static IR drop | 3% per rail | passes, fed from the supply pads (r07: 1.18% VDD, 0.92% VSS at 180.3 mW) | r08, 2bf4b38 |
| Utilization | 52% at the start | 52% at the floorplan, 59.4% after routing | r07, 0afec14 |
| Cell count | about 33,000 (plan estimate) | 78,124 logic cells at EQ_TAPS = 8; the plan's size is corrected | r07, 169bd26 |
| Scan chains | four, shifted through | four chains of 2,375 to 2,376 flops shift through on the routed netlist | r07, 0afec14 |
| Gate-level simulation | every bench run on both netlists | 14 of 16 pass; recentre fails from an all-ones start | r08, 2bf4b38 |
| DRC, LVS | no error | LVS 27 of 27 items pass (r08); drc on r07 fails metal density only: Metal2 32.1% of the die against 35%, Metal2 to Metal4 under 25% in 24 windows of 800 um | r08, 2bf4b38; r07, 0afec14 |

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
  detailed routing, the final database, the kit's seal ring and a tiled metal
  fill, with the placed-design and floorplan checks and the early sign-off.
- The 1,201 drivers that the own reports read without parasitics in the
  sign-off SPEF are 1,007 clock tree dummy loads, 160 unused SRAM B_DOUT
  pins, 20 input ports and 14 output pad pins, none of which drives a routed
  wire.

Open:
- Sign-off of the frozen design. r08's misses (`signoff/pending`): setup in
  the echo engines and at vcxo_ctrl, a few shift-mode hold paths left by the
  ECO, slew and capacitance on a handful of pins, spi_miso against the 10 pF
  load, three clock pins' slew at typical, the gatesim recentre run, and
  metal density (drc on r07). The functional ECO round, the scaled corner
  SPEF, the vcxo_ctrl launch leaf, the branch-net rule and the finer fill
  (04b5f99) came after r08 and were tried on r07's database only.
- A `make signoff` run to its verdict: r08 ran every check but drc, which
  takes about 3.4 h on this die; the project's own checks then did not run
  on r08. The `--record` run. The hand-off views were written from r07 but
  not checked.
- The review findings V2 and part of V3 (doc/design_review.rst), and a
  training run with a realistic echo that does not lock.
- The routing check counts the bond pads' own TopMetal2 shapes on the 34 pad
  nets; the router itself is held to Metal5.
- The bench takes about 50 s over its eight runs, against a guideline of 40 s.
- Three mutant survivors (27 of 30 caught): a receive FIFO synchronizer's first
  stage without reset, the VCXO loop's in-frame fault flag and the decoder's
  value tie rule, none of which a port or register shows in the bench.

## Tools

The project needs the `signoff` command (the project's sign-off),
OpenROAD with OpenROAD-flow-scripts, Yosys with `read_slang`, Verilator, Icarus
Verilog, KLayout with its Python module, and the IHP SG13G2 kit in
`$PDK_ROOT`. The Python checks need `pytest`.

## Use

The commands are given in the following table. Every stage reruns when the
content of its inputs changes, and writes into `build/flow/` unless `BUILD` is
given. Physical runs use `NUM_CORES` threads (6 unless given; r07 and r08 used 12).

| Command | Result |
|---|---|
| `make ci` | the checks of every landing: model tests, unit benches, bench with coverage and mutants, four-state simulation, and the flow through placement with its checks and the early sign-off |
| `make place` | synthesis, floorplan and placement |
| `make cts`, `make grt`, `make route` | the clock trees with repair against them, global route with its congestion picture, detailed route with fill cells |
| `make eco` | the ECO rounds on the routed database: functional setup, slew and capacitance (flow/eco_func.tcl), then shift-mode hold (flow/eco.tcl) |
| `make final`, `make seal-fill` | the final database and GDS, then the kit's seal ring and the metal fill |
| `make signoff` | everything above, then `signoff run signoff/arneb_sru.toml` and the project's own checks (`make own-signoff`: lane windows, clock trees, scan shift, four-state) |
| `make handoff` | GDS, netlist, LEF, Liberty and SPEF of each corner, and both SDCs, in `build/flow/handoff/` |
| `make check-bench` | `signoff run signoff/arneb_sru.toml --only lock,design,bench,coverage,mutants` |
| `openroad -python -exit flow/layout_picture.py DB PNG` | the layout picture of a saved database |

The sign-off run's drc runs the kit's main rule tables and its density
rules. The kit's extra rule set is left out (`extra_rules = false`), as a
release run of a design of this size does, because one of its six parts ran
for 3.2 hours on r07's layout. On that layout the six parts found no marker.

The test command is `make ci`.
