============================================================
r20: the mended RTL with the pull-in phase, to its final GDS
============================================================

Command
=======

A clean clone of f741387, the RTL of every line-fault mend and the echo lag
mend, with an empty build folder, then::

   make signoff NUM_CORES=14 SIGNOFF_ARGS=--record

Every stage ended, the ECO stage included, and the final database was
sealed and filled. The sign-off command's run was stopped after its power
check, with drc, lvs, ir, gatesim, routing, rtl, goals and the record not
yet reached, so r20 has no verdict. The stages are kept by content, so a
later run of the same inputs resumes at sign-off when its build folder
survives. The flow's figures below are its own (OpenSTA with its
extraction); the sign-off figures are the command's.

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
eco        5148 s  three functional rounds, the shift-mode round and a last
                   functional round
final      386 s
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

The shift-mode round took shift hold from -3.415 ns to +0.147 ns, and the
last functional round read +0.059 ns of setup and +0.147 ns of hold. The
flow's report after round 3 listed slew above 0.6 ns at the echo SRAMs'
address and enable pins (up to 0.95 ns); sign-off's electrical check
passes 19 of 19 items on the final database.

The sign-off command's checks that ended are given in the following table.

==============  =========  ===================================================================
Check           Items      Reading
==============  =========  ===================================================================
lock, design    2, 14      pass
placement       3 of 3     pass
size            2 of 2     pass
antenna         1 of 1     pass
structure       7 of 7     pass
grid            11 of 11   pass
parasitics      3 of 3     pass
electrical      19 of 19   pass
equiv           6 of 6     pass
slack           36 of 37   setup +0.0585 ns at slow in func, shift +1.451 ns; hold +0.1470 ns
                           at fast; the failing item is the pending setup row, under which
                           nothing fails any more
crossings       9 of 9     pass
corners         12 of 12   pass
macros          11 of 11   pass
clocks          22 of 22   pass
constrained     19 of 19   pass
sdc             24 of 24   pass
exceptions      3 of 3     pass
power           7 of 7     pass; the instances of power/instances.tsv sum to 130.44 mW
                           against the goal of at most 130 mW, which the goals check
                           (not reached) judges
bench           18 of 19   slips fails: the clone's testbench (f741387) predates the slips
                           run's checks of the held retrain (440c3e9); the whole bench
                           passes on 75250de
coverage        1 of 2     error, from the same slips run
mutants         0 of 1     error, from the same slips run
==============  =========  ===================================================================

The routing check was run again alone on the routed database
(``signoff run signoff/arneb_sru.toml --only routing`` with the routed
database in place of the final one): 5 of 6 items pass, and top_layer
reads the same 34 port terminals on TopMetal2 as on r11 to r17, so the
'tool:' row stands.

runs/r20_routed.png is the routed database (``openroad -python -exit
flow/layout_picture.py``).

Not run: the sign-off checks drc, lvs, ir, gatesim, routing (run alone
above on the routed database), rtl, goals, levels, rebuilt, faults and the
record, and the bench, coverage and mutants with the testbench of 440c3e9.
The power figure against its goal is therefore not judged.
