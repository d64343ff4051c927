Tenth whole sign-off run, route-0692-ag
=======================================

Route-0692-ag is the eight-entry configuration FIFO of route-0692-af with the
prefetch fix (``6fdb7f5``, run record *Fab reset during a prefetch flush*)
and the testbench's correction for frames cut by EOFa (``a342aef``).
A clean clone of ``a342aef`` ran ``make signoff``.
Its flow built a final DEF equal byte for byte to the one built beside it
(setup +22.7 ps at SS and hold +6.1 ps at FF on extracted wires, no pin
within 5% of its slew limit, no overflow after repair, no router violation).
The run was stopped after about 30 minutes, with placement, size, structure,
grid, design, equivalence and LVS passed, once the floorplan check on the
layout built beside it failed::

   CHECK utilization  FAIL  65.1% of the notched core (21182 of 32536 um2), target 63%

The prefetch fix added one term, but synthesis gave 57 um2 more cell area
than on route-0692-af (64.9%), so the eight-entry FIFO leaves no margin
against the check's two points.
The next whole run kept four entries with the prefetch fix and the
testbench's correction (run record *Eleventh whole sign-off run,
route-0692-ah*).
No ``runs/signoff.csv`` was written.
