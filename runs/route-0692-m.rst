Pin access at the staging SRAMs
===============================

Run route-0692-m (``c5365c2``, ``make eco THREADS=6`` from the floorplan,
same netlist) follows route-0692-l.

Cause
-----

Each staging SRAM's pin edge stands 4 nm inside an M5 track just outside
the SRAM, so that the pins are reached on M4 from the channel.
The router still used that one track to drop vias onto the pins from M5.
Neighbouring pins' wires then met end to end on it, and their cuts came
close to each other and to the supply vias of the staging grid.
On route-0692-l that left 7 V3, V4, V5 and M5 end-of-line markers on the
track (x = 39.41, 66.22, 70.13, 92.98 and 96.89 um,
``runs/route-0692-l-staging.png``).

Fix
---

``c5365c2`` puts an M5 obstruction, one track wide, on that track along
every staging SRAM's pin edge.
The pins are now reached on M4 and rise to M5 further out in the channel.

Results
-------

Both global routes had no overflow (``Total ... 0 / 0 / 0``).

==========================  ==============  ==============
Figure                      route-0692-l    route-0692-m
==========================  ==============  ==============
router violations, ECO      38              36
markers at the pin edges    7               0
markers at the notch        8               2
M1 corner spacing           16              11
M6 over the upper row       0               11
setup, func, SS             +58.1 / +67.6   +50.7 / +65.2
hold, worst at FF           +5.8            +7.7
link insertion, skew        242.3, 31.2     259.7, 32.3
SLVT                        13.1%           15.8%
instances                   102,552         102,722
==========================  ==============  ==============

Setup is link / fab, all figures are the flow's own on extracted wires, and
insertion and skew are the ECO stage's sink latency in func at SS without
derates, in ps.

The pin edge class is gone, but 11 M6 shorts and end-of-line markers now
lie over the upper staging row near y = 74 um, at x = 71 to 74 and 124 to
130 um (``runs/route-0692-m-upper.png``), with 6 M2 markers in the channel
between the rows at x = 96 to 98 um.
Their cause has not been found yet.
The whole picture with every marker is ``runs/route-0692-m-markers.png``.
IR, DRC and LVS were not run on this layout, and its pins fail the floorplan
check as those of route-0692-l do.
