==================================================
r11: vcxo_ctrl budget at the pin
==================================================

r10's vcxo_ctrl budget counted from the mean clock arrival at the registers
(``against = "mean"`` in signoff/arneb_sru.toml). The landing's CI run
refused it in both of its sign-off steps::

   FAIL  lock         2 of 3 items passed, 0 s
           fail against: 1 files that are not locked set timing.port.against,
           which moves the locked budgets: signoff/arneb_sru.toml

The command times pads at their pins unless a locked file says otherwise,
and the locked limits give vcxo_ctrl no entry, so its budget has to be
written against core_clk's edge at its pin.

Fix
===

The requirements give vcxo_ctrl no budget. A density stream keeps each bit
for one period whatever its latency, so the budget covers the tree latency
(2.3 to 2.6 ns at slow in r10 and r11) on top of the period. The
specification (Interfaces, section 1) now gives a clock-to-output time of
2.0 ns to 9.5 ns from core_clk's rising edge at its pin, which the SDC sets
as an output delay of -2.0 ns, minimum and maximum, and the toml holds with
``output_ns = [-2.0, -2.0]``. The command's validator takes no maximum below
the minimum, so the minimum is -2.0 ns as well, a hold requirement of 2.0 ns
after the edge.

Result
======

``signoff run --only lock`` passes on the new configuration. On r10's final
database with these constraints (``signoff run --only lock,sdc,slack,clocks``
from a copy of r10's checkout), sdc passed every item (24 of 24), clocks
failed only on r10's stale pending row, and the vcxo_ctrl output path met at
both corners.

=========================  ==============  ==============
vcxo_ctrl on r10's layout  slow            fast
=========================  ==============  ==============
Output setup slack         +1.591 ns       +5.949 ns
Output hold slack          +4.549 ns       +0.594 ns
=========================  ==============  ==============

The figures of r11 are in its record.
