Route-0692-q, the changed RTL at full size
==========================================

Route-0692-q is the layout that ``make ci`` built at twelve threads from the
RTL of ``cf79709`` (split frame requests, slot offset and cancellation, with
the area of that work trimmed), on the floorplan and routing scripts of
route-0692-p. Nothing in the flow changed between the two runs, so the
difference is the netlist's.

==========================  ==============  ==============
Figure                      route-0692-p    route-0692-q
==========================  ==============  ==============
RTL                         ``b5d0b10``     ``cf79709``
synthesized cells           86,971          91,524
starting utilization        62.2%           64.4%
placed instances            102,641         108,793
SLVT share                  7.4%            5.1%
overflow after repair       1 track         4 tracks
router violations           26              69
setup, func at SS           +36.2 ps        +43.3 ps
hold, func at FF            +8.2 ps         +5.5 ps
hold, shift at FF           +0.1 ps         +3.5 ps
==========================  ==============  ==============

Slack and utilization are the flow's own figures on extracted wires, with
the flow's 5% derates. The floorplan check passes on the floorplan, the
placement and the routed design, its utilization 64.4% lying inside the
check's two points around the target of 63%.

The four overflowing gcell edges after repair are horizontal, each one track
over::

   comment: capacity:16 usage:16 congestion:1
   bbox = (119.7000, 10.2600) - (120.2700, 10.8300) on Layer -
   comment: capacity:23 usage:22 congestion:1
   bbox = (119.7000, 21.0900) - (120.2700, 21.6600) on Layer -
   comment: capacity:26 usage:23 congestion:1
   bbox = (123.6900, 64.9800) - (124.2600, 65.5500) on Layer -
   comment: capacity:34 usage:32 congestion:1
   bbox = (43.8900, 90.6300) - (44.4600, 91.2000) on Layer -

Two lie at x = 119.7 um, the east pin edge of the lower staging row, below
the row among engine 3's logic, where route-0692-n and -o also had their
last track. One lies at the same pin edge between the rows and one at the
intake's east side above the upper row. The byte shift before each engine's
E0 and the per-slot state of the tracker add wires at those pin edges.

The router left 69 violations after the ECO stage (20 shorts, 18 corner
spacing, 16 end-of-line keep-out, 7 cut spacing, 6 end-of-line spacing, 2
metal spacing), which its three ECO calls did not reduce.
No whole sign-off run has been made on this layout, so its DRC, LVS, IR
drop and sign-off timing are not known. Equivalence of its ECO netlist with
the RTL was proved in the same CI run.
