Pin rows within the corner check's reach
========================================

Run route-0692-n (``2e4b35f``, ``make eco THREADS=6`` from the floorplan,
same netlist) ends the FC-1 pin rows 2.5 um from the notch's corner in place
of 4 um, since ``make check-floorplan`` holds link_clk and link_rst_n within
3 um of it.
The floorplan and scan check passed on its placed design::

   CHECK pins         PASS  fabric west, fc0 and fc1 north to south and fc2 and fc3 west to east on the notch, test south
   CHECK finished with 0 failures

The first global route had no overflow, but the one after repair kept one
track on M3 (``Total 5393890 1521961 28.22% 0 / 1 / 1``), so the overflow
class is not closed at this gap.
Its edge was not located before this record was written.

==========================  ==============  ==============
Figure                      route-0692-m    route-0692-n
==========================  ==============  ==============
overflow after repair       0               1 track (M3)
router violations, ECO      36              26
markers at the notch        2               0
M1 to M3 corner spacing     12              9
setup, func, SS             +50.7 / +65.2   +36.2 / +58.8
setup, shift, SS            +99.6           +131.0
hold, worst at FF           +7.7            +0.1 (shift)
SLVT                        15.8%           7.4%
instances                   102,722         102,641
==========================  ==============  ==============

Setup is link / fab, all figures are the flow's own on extracted wires.
Hold in shift at FF fell to +0.1 ps on link_occ, which meets the target
with no margin. IR, DRC and LVS were not run on this layout.
The 26 markers left are 10 corner spacing markers at dense gates and 16 M2,
M6 and V3 markers over and between the staging rows.
