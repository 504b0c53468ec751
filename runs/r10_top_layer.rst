==================================================
r10: routing top layer and the bond pads
==================================================

The routing check of r08 and r09 failed its top_layer item::

   34 nets above Metal5: core_clk on TopMetal2 at 1339.000 105.000 um,
   rst_n on TopMetal2 at 1609.000 105.000 um, rxa_clk on TopMetal2 at
   105.000 1443.000 um, rxa_data[0] on TopMetal2 at 105.000 1353.000 um,
   rxa_data[1] on TopMetal2 at 105.000 1533.000 um and 29 more

The shapes that the check read were taken from its own shape dump of r09's
layout (routing/shapes.tsv in the sign-off folder). The router wrote no wire
above Metal5: the check's own figures give 0 um of signal wire on TopMetal1
and TopMetal2. Each named point is the centre of a 70 x 70 um square on
TopMetal2, for core_clk the square from (1304, 70) to (1374, 140) um. Two
shapes lie there:

- the port's terminal, one of 38, each a single TopMetal2 box, which
  place_bondpad (flow/pads.tcl) draws over the port's bond pad;
- the pin of the bond pad cell itself (IO_BOND_u_pad_core_clk,
  bondpad_70x70), a 70 x 70 um box on every layer from Metal2 to TopMetal2.

The 34 nets are exactly the 34 signal ports (20 inputs and 14 outputs); the
four supply ports lie on TopMetal2 too and pass the top_supply_layer item.
The check's documentation says that ports count. The requirements keep
signals to Metal1 to Metal5 for routing, while a padded die's terminal is
its bond pad, which must be on TopMetal2, the layer under the passivation
opening. The check has no setting that lets a pad ring's terminals stand
on the top layer, so it cannot pass on this die whatever the router does.

The pending row stays, with its reason restated to name these shapes. The
router is held to Metal5 by MAX_ROUTING_LAYER, which check-floorplan holds
in CI, and the check's own wire figures stand in for it.
