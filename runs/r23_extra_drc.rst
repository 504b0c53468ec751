==============================================================
r23d: the kit's extra DRC rule set on release 1.3's GDS
==============================================================

Command
=======

The drc check alone on r23's final database and filled GDS (release 1.3,
c4f95c2), in a clone whose signoff/arneb_sru.toml had ``extra_rules =
true`` in place of ``false``, uncommitted::

   signoff run signoff/arneb_sru.toml --only drc -j 3 --out DIR

The committed configuration leaves the extra rule set out, because one of
its six parts ran for 3.2 hours on r07's layout. The same check was then
run with the routing check alone on the same database, to try the 'tool:'
row again (signoff 1.6d).

Result
======

drc passed 3 of 3 items in 5,679 s and ran 863 KLayout rules, where r23's
whole run, without the extra set, ran 591 in 1,867 s. Its log lines:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5679 s
           note: not counted: 794 markers inside black boxes, where a bond
           pad meets its I/O cell (Pad.fR_M2, ..., Pad.fR_TM2)

The six parts of the extra rule set each ended with no error:

=======  ===========  ======
Part     Time (s)     Errors
=======  ===========  ======
extra0   5,410        0
extra1   650          0
extra2   1,626        0
extra3   1,412        0
extra4   1,212        0
extra5   950          0
=======  ===========  ======

The routing check alone on the same database read as in r23: 5 of 6 items
passed, and top_layer failed on the same 34 ports' TopMetal2 terminals
(core_clk at 1379.000 105.000 um first), so the 'tool:' row stands.

Not run
=======

The extra rule set ran on r23's GDS only, with the committed configuration
unchanged. `signoff run --release` was not run, since the 'tool:' row
stays open.
