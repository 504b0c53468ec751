==================================================
Releases
==================================================

A release is a commit with the views that ``make handoff`` wrote from its
run's final database: the GDS with the kit's seal ring and metal fill, the
netlist with and without supply pins, the LEF abstract, Liberty and SPEF for
the slow, typical and fast corners, and both SDC files. Every read-back of
the views passed. No release is signed off. ``signoff run --release`` allows
nothing open and was not run on any release run, and the routing check's
top_layer item stays open on its 'tool:' row in each.

The releases are given in the following table.

=======  ========  =====  ========  ==============================
Release  Commit    Run    RTL       Verdict
=======  ========  =====  ========  ==============================
1.0      fa31a27   r12    87fdfcf   SIGNOFF FAIL, 24 passed
1.1      c0907c0   r15    87fdfcf   SIGNOFF OPEN, 28 passed
1.2      9450b14   r17    87fdfcf   SIGNOFF FAIL, 26 passed
1.3      c4f95c2   r23    f741387   SIGNOFF OPEN, 28 passed
=======  ========  =====  ========  ==============================

The RTL of 87fdfcf is that frozen at 169bd26, with assertions that wait for
the first reset. Synthesis removes the assertions and their flags.

Release 1.0
===========

r12 leaves setup, slew and the rtl check open (r12_release).

Release 1.1
===========

The flow has three functional ECO rounds, and only the 'tool:' row is open
(r15_clean_run). The release is rebuilt from a clean clone of c0907c0 with
an empty build folder by ``make signoff NUM_CORES=11`` and ``make handoff``.
The kit's extra DRC rule set was not run.

Release 1.2
===========

Clock gates inferred at synthesis and a clock tree of sg13g2_buf_8 trunks
and sg13g2_buf_4 leaves (40af3e6, with the tree and ECO fixes of 9450b14)
take the power at the workload from 182.65 mW (r15) to 113.65 mW. r17 fails the rtl check on its own
configuration and misses setup at slow by 0.038 ns at one endpoint
(r17_release_run). The release is rebuilt from a clean clone of 9450b14 with
an empty build folder by ``make signoff NUM_CORES=10`` and ``make handoff``.
Its rtl check needs signoff/arneb_sru.toml of 6e4ad01, which lists the RTL
names. The kit's extra DRC rule set was not run.

Release 1.3
===========

The RTL carries the five line-fault mends and the echo lag mend
(line_fault_mends, echo_lag_mend) on a die of 2,668 x 2,510 um, and the flow
adds the power round after the ECO. It lacks the echo replica's re-phase
after TRAIN (echo_rephase_mend). r23 resumed r20's build at the power round
(r23_power_eco). r24, ``make signoff NUM_CORES=12`` of 958e59f (c4f95c2's
design and flow) from a clean clone with an empty build folder, rebuilt r23's final database
byte for byte and passed 29 checks, record included (r24_clean_run). The
release is rebuilt from a clean clone of c4f95c2 with an empty build folder
by ``make signoff NUM_CORES=12`` and ``make handoff``. The kit's extra DRC
rule set, run alone on r23's filled GDS, found no marker (r23_extra_drc).
The per-lane window report and the integration notes give r23's figures.
