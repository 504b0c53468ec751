======================================================
r20: the mended RTL with the pull-in phase, to its ECO
======================================================

Command
=======

A clean clone of f741387, the RTL of every line-fault mend and the echo lag
mend, with an empty build folder, then::

   make signoff NUM_CORES=14 SIGNOFF_ARGS=--record

The run was stopped in its ECO stage, in the shift-mode round, so it has no
final database, GDS or sign-off verdict. Its figures are the flow's own
(OpenSTA at slow with the flow's extraction), not sign-off's. The stages are
kept by content, so a later run of the same inputs resumes in the ECO stage
when its build folder survives.

Stages
======

The stages that ended are given in the following table. The machine also
ran the testbench, CI and model runs at lower priority.

=========  ======  =================================================================
Stage      Time    Reading
=========  ======  =================================================================
synth      144 s
floorplan  26 s    design area 1,938,392 um2, 53% of the core
place      895 s
cts        923 s   transmit lane windows pass at both corners
grt        1637 s  overflow 0 on Metal2 to Metal5 (Metal2 42.7%, Metal3 33.8% used);
                   lane windows pass at both corners
route      2355 s  0 violations, every signal net routed; 60% of the core after
                   routing; lane windows pass at both corners
=========  ======  =================================================================

The functional ECO rounds read as follows (setup and TNS at slow, hold as
the flow's worst min slack before the hold repair of the shift-mode round).

================  ===========  ==========  ==========  ==================================
Point             Setup (ns)   TNS (ns)    Hold (ns)   Note
================  ===========  ==========  ==========  ==================================
before the ECO    -0.349       -2.817      -0.066      r19 read -0.314 on the RTL before
                                                       the clear's holds
after round 1     -0.029       -0.029      -0.066
after round 2     +0.062       0.000       -0.067
after round 3     -0.084       -0.571      -0.068      worse, so the flow kept round 2
================  ===========  ==========  ==========  ==================================

The shift-mode round then read shift setup +1.453 ns and shift hold -3.415
ns before its repair, and had not ended when the run was stopped. The
flow's report after round 3 lists slew above 0.6 ns at line A's and line
B's echo SRAM address and enable pins (up to 0.95 ns) and at the output
pads, which the ECO stage's later rounds address; they are not judged here.

The routing check was run again alone on the routed database
(``signoff run signoff/arneb_sru.toml --only routing`` with the routed
database in place of the final one): 5 of 6 items pass, and top_layer
reads the same 34 port terminals on TopMetal2 as on r11 to r17, so the
'tool:' row stands.

runs/r20_routed.png is the routed database (``openroad -python -exit
flow/layout_picture.py``).

Not run: the ECO stage to its end, the final stage, seal ring and fill, and
sign-off.
