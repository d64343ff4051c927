Integration of fctx
===================

fctx sends the read data of Fibre Channel target exchanges on four 64GFC FC-1
transmit ports, and each quad-port array HBA carries one.
It is one flat level on ASAP7 with two asynchronous clock domains (link_clk
and fab_clk) and scan, and its sign-off corner is SS, 0.63 V and 100 C.
The SerDes PCS and FEC sit in the block's notch, and the fabric neighbour lies
to its west.

Outline
-------

The outline is a 2:1 rectangle with its northeast corner notched by a quarter
of the width and a third of the height.
It was derived from the synthesized cell area at 63% utilization and from a
macro sketch (*Plan of fctx*, section Outline), and frozen with the RTL.

================  ===============================================
Die               270 x 135 um, 33,406 um2 without the notch
Notch             67.5 x 45.09 um, inner corner at (202.5, 89.91) um
Core              1.08 um inside every edge, the notch's included,
                  32,536 um2
================  ===============================================

Coordinates count from the die's southwest corner.

Pins
----

===========  =====  ====  ====================================================
Edge         Layer  Pins  Order
===========  =====  ====  ====================================================
notch west   M4     151   fc0, fc1 north to south, then link_clk at the corner
notch south  M5     151   link_rst_n at the corner, then fc2, fc3 west to east
west         M4     407   fabric ports, fab_clk and fab_rst_n, placer's order
south        M5     69    scan and test (section Scan and test)
===========  =====  ====  ====================================================

Each FC-1 port keeps its pins together in the edge's direction: tx_valid,
tx_ready, tx_credit, tx_ctrl[0] to [7] and tx_data[0] to [63].
The pins are 24 nm wide and 200 nm deep, centred on routing tracks.

====================  =====  ==============================  =========================
Notch edge            Layer  First and last pin              Pitch
====================  =====  ==============================  =========================
west, x = 202.4 um    M4     fc0_tx_valid at y = 133.644 um  0.288 um, north to south
                             fc1_tx_data[63] at y = 90.732
                             link_clk at y = 90.444
south, y = 89.81 um   M5     link_rst_n at x = 203.004 um    0.432 um, west to east
                             fc2_tx_valid at x = 203.436
                             fc3_tx_data[63] at x = 267.804
====================  =====  ==============================  =========================

The LEF abstract (``make handoff``) gives every pin shape as the layout has
it.

The router keeps the notch as an obstruction, and a pin that touches it
breaks the end-of-line spacing there.
Every pin on the notch's edges, link_clk and link_rst_n included, therefore
stands 0.1 um inside the edge (``notch_inset`` in ``flow/pins.tcl``).
The PCS must reach each pin across that 0.1 um gap.
The gap removed every router marker at the notch (run record *Router
violations at the SRAM pins and the notch*).

Supply and layers
-----------------

Signals use M2 to M7 and clock nets M5 to M7.
Cell pins on M1 are reached by V1 cuts from M2, and the router draws no M1
wire, because a router wire across a pin's arm breaks the kit's V0 rule
(run record *Route-0692-ab and -ac*).
Over the SRAMs only M5 to M7 are free, because their views block M1 to M4.
The grid has rails on M1 and M2, straps on M5 and M6 and a mesh of 1.6 um
straps on M8 (east to west) and M9 (north to south), with the straps of each
rail 10.8 um apart.
M8 and M9 carry nothing else.

The M9 straps of VDD and VSS are the block's supply pins.
The VSS straps stand at x = 3.08 um and every 10.8 um after it, and the VDD
straps 5.4 um east of them.
The HBA's top-layer supply lines run east to west and must cross the block's
M9 straps of each rail every 20 um.
Static IR is judged with a source at each crossing, with the VDD lines at
y = 5 um and every 20 um after and the VSS lines 10 um above them.
The sign-off configuration lists these points (161 on VDD, 138 on VSS).
One feed point per bump at a 50 um pitch would drop far more than the 3%
limit (*Plan of fctx*, section Power grid and IR drop).

The SRAMs are counted at the specification's figures: 3 mW per staging SRAM
(16), 4 mW per context SRAM (4) and 2.5 mW per tag SRAM (2).
The logic takes the workload's activity on the routed netlist.
On run route-0692-b the sign-off IR check gave 2.22% on VDD and 2.03% on VSS
against 3% per rail (run record *First whole sign-off run*), on
route-0692-s 2.96% on VDD and 2.77% on VSS (run record *Fifth whole
sign-off run, route-0692-s*), on route-0692-v, with wider straps over the
staging SRAMs, 2.01% on VDD and 2.90% on VSS (run record *Sixth whole
sign-off run, route-0692-v*), and on route-0692-ac, whose core grid reaches
into the gap between the staging rows, 2.01% on VDD and 1.81% on VSS (run
record *Route-0692-ab and -ac*), as on route-0692-ai and on the current
layout route-0692-aj (run records *Twelfth whole sign-off run,
route-0692-ai* and *Thirteenth whole sign-off run, route-0692-aj*).
All are estimates because the SRAM views are typical only.

The 3% is the block's own share of the static drop, counted from the
crossings of its M9 straps with the HBA's supply lines to the cells' rails.
The drop in the HBA's grid down to those crossings adds to it, so the chip's
budget must hold its own part on top of the block's 3%.
Because route-0692-aj uses 2.01% on VDD, the crossings must be kept at the
20 um spacing given above, and a wider spacing needs a new IR run of the
block.

The LEF abstract gives VDD and VSS as M9 pins (the straps above, 1.6 um wide)
and the M8 straps as obstructions.

Clocks and modes
----------------

=========  ======  =====================================  ======================
Clock      Period  Source                                 Uncertainty
=========  ======  =====================================  ======================
link_clk   692 ps  SerDes transmit word clock, 1.445 GHz  20 ps setup, 8 ps hold
fab_clk    1 ns    fabric PLL, 1 GHz                      30 ps setup, 8 ps hold
scan_clk   10 ns   test controller, 100 MHz, shift only   30 ps setup, 8 ps hold
=========  ======  =====================================  ======================

The three clocks are asynchronous to each other.
Each domain has an on-chip clock controller at the centroid of its sinks, and
its output (link_occ or fab_occ) is the root of the domain's tree.
Timing takes 5% on-chip variation early and late, and 10% at the SRAMs.

=======  =========  =======  =====================  ===========================
Mode     test_mode  scan_en  link_rst_n, fab_rst_n  link_occ and fab_occ carry
=======  =========  =======  =====================  ===========================
func     0          0        functional             link_clk and fab_clk
shift    1          1        held at 1              scan_clk
capture  1          0        held at 1              two parent pulses a trigger
=======  =========  =======  =====================  ===========================

test_capture_link and test_capture_fab start the pulses of their controller
on a rising edge, and in func they have no effect.
The trigger is synchronized on the ungated parent, so link_clk and fab_clk
keep running in shift and capture.
A trigger that comes before both pulses have passed is ignored, so the tester
spaces triggers by at least three parent cycles after synchronization.
The two domains pulse in separate windows, which is the reason for the
capture mode's exception between them.
Paths between the domains are bounded to 692 ps without clock latency and
have no hold check, in every mode.

Resets
------

link_rst_n and fab_rst_n are active low.
Each is asserted asynchronously in its own domain and released there through
a two-flop synchronizer, and the other domain takes both edges through a
two-flop synchronizer of its own clock.
The flops behind them clear on a clock edge of their domain, so both clocks
must run while a reset is held.
Each reset must be held low for at least 32 fab_clk cycles (*Interface of
fctx*, section Resets), which is 46 link_clk cycles.
fabric_in and fabric_out take their first transfer after a reset at the
fourth fab_clk edge after the pin rises at the earliest (*Interface of fctx*,
section Resets).

=================  ==========================================================
Reset              What it does alone
=================  ==========================================================
link_rst_n         clears the link side: exchanges become inactive, credit
                   is zero, a frame on the wire is cut off without EOF, and
                   the fab side drops its slots and every tag's valid bit
fab_rst_n          clears the fab side with the tag valid bits and the
                   message FIFO; a frame on the wire ends with EOFa, every
                   exchange with a frame requested or in flight stops with
                   its unsent credit returned, and a beat accepted in the
                   cycle in which the reset takes effect is lost
both               as link_rst_n alone
=================  ==========================================================

Each reset is followed by ``RESET`` on fabric_out and the flush handshake of
section DMA obligations (*Interface of fctx*, section Resets).

A link reset must also restart the FC link, so that no R_RDY of a frame sent
before it returns, and software writes ``PORT_CREDIT`` after the new login
(*Design review*, row DR-26).
After either reset the DMA and software follow the flush rules of *Interface
of fctx*, section Resets.
In shift and capture the tester holds both reset pins high, and the
synchronizers are bypassed.

Port budgets
------------

Budgets count from the mean clock arrival at the block's registers, because
the PCS and the fabric neighbour are clocked from the same chip-level tree.
Inputs, clocks included, are driven by BUFx2_ASAP7_75t_L, and every switching
port has a BUFx2_ASAP7_75t_L of its own behind the pin.

=============================  ===========  =============================  =====
Ports                          Clock        Budget                         Load
=============================  ===========  =============================  =====
fc<n>_tx_data, _ctrl, _valid   link_clk     valid 400 ps after the clock   4 fF
fc<n>_tx_ready, _credit        link_clk     arrive 310 ps after the clock
fabric inputs                  fab_clk      arrive 500 ps after the clock
fabric outputs                 fab_clk      valid 500 ps after the clock   10 fF
scan_in, scan_out in shift     scan_clk     4 ns                           4 fF
scan_in, scan_out otherwise    none         692 ps bound, no hold
resets, capture triggers       none         692 ps bound, no hold
scan_en, test_mode             none         static, set by the mode
=============================  ===========  =============================  =====

The FC-1 output budget is written as an output delay of 292 ps.
Every timed port has a minimum delay of 0, and the FC-1 and fabric ports keep
their budgets in shift, where each scan port is timed on its chain's domain.

The mean clock arrival is the insertion delay from the clock pin to the
block's registers, averaged over them, controller and derates included.
On the final database of route-0692-aj it is:

=======  ======  =====================  =====================
Mode     Corner  link_occ from its pin  fab_occ from its pin
=======  ======  =====================  =====================
func     SS      225.8 ps               242.7 ps
func     FF      141.9 ps               159.3 ps
func     TT      171.1 ps               188.3 ps
capture  all     as func                as func
shift    SS      249.4 ps               255.0 ps
shift    FF      157.4 ps               164.8 ps
shift    TT      189.5 ps               196.2 ps
=======  ======  =====================  =====================

In shift both trees carry scan_clk, so the arrival is counted from the
scan_clk pin.
The chip's tree must deliver the PCS's and the fabric neighbour's clocks at
the same mean arrival, so that a budget holds at both ends.

In func and capture on run route-0692-aj, ``make check-clocks`` measured
these sink arrivals from the clock pin, controller included and without
derates, with the same figures in both modes.

=========  =============  ========  =============  ========
Clock      Insertion, SS  Skew, SS  Insertion, FF  Skew, FF
=========  =============  ========  =============  ========
link_occ   243.5 ps       22.8 ps   153.1 ps       18.9 ps
fab_occ    253.5 ps       14.2 ps   165.1 ps       12.8 ps
=========  =============  ========  =============  ========

Scan and test
-------------

There are 32 chains, none mixing domains.
The fab domain takes chains 0 upwards and the link domain the rest, in
proportion to each domain's flops, so the split follows the netlist.
The routed run route-0692-aj has 15 fab chains of 591 or 592 flops and 17
link chains of 556 or 557 flops, 18,339 in all.

On the south edge the fab chains' scan_in and scan_out and test_capture_fab
take the west half, scan_clk, scan_en and test_mode stand within 5 um of the
middle, and the link chains' pins and test_capture_link take the east half.
Chain numbers follow the south-edge pins from west to east, fab first.

The scan flop (SDFH) has only the QN output, so every flop passes on the
inverse of the bit it took.
Whether a chain's scan_out carries scan_in inverted depends on its length and
on the inverters in it.
``scripts/scan_chains.tcl`` writes each chain's length and polarity to a table
from the netlist, and the shift testbench of ``make check-own`` checks a
random pattern through all 32 chains against it.
The table is built with the netlist and is not kept in the repository.

scan_en is held at 0 in func and capture and at 1 in shift.
Clock gates take it on their test enable, and the SRAM enables are blocked
while it is high.
The controllers' trigger flops and the own-reset synchronizers, which clear
asynchronously, are not scanned.
The other flops of the reset synchronizers are in the chains and control
nothing in test mode.

DMA obligations
---------------

The HBA's DMA serves the block's frame requests.
What it must do is specified in *Interface of fctx*; in short:

* Tag entries.
  Before the first beat of a host read the DMA writes that read's tag entry
  with a configuration packet (opcode 3), giving the source offset of the
  first valid byte, its byte lane and the read length.
  The tag write follows the frame request whose range holds the read, and a
  tag is never written again while its earlier read still has beats to
  deliver (sections Host tag entry and Configuration packets).
* Every beat is delivered exactly once.
  A duplicate beat is not detected (section Completion beats).
* Split frame requests.
  A frame of at least 1,280 source bytes is requested in two parts, cut at
  source byte 1,016, and a shorter frame in one.
  A read lies inside one request's range, so no read crosses the cut, and
  no read is taken for a request id after its ``FRAME_CANCEL`` (section
  Frame requests and the DMA).
* Restart after a cancel.
  Software starts an exchange again after its ``PI_ERROR`` only once the DMA
  has taken every ``FRAME_CANCEL`` of the exchange and delivered or dropped
  every beat of the cancelled reads, since a late beat would land in the new
  run's frame (section Frame requests and the DMA).
* Alignment and rate.
  Each frame is stored at a slot offset set by the first tag write that the
  block takes for it.
  Reads at that alignment, which a contiguous host buffer gives, are taken at
  one beat a cycle in any order.
  Reads at another alignment are taken at one beat a cycle in order and at
  60 to 70% of the cycles when fully shuffled (sections Slot offset and
  Completion beats).
* Flush handshake.
  After either reset the block sends ``RESET`` and then holds every other
  message and ignores tag and register writes until a configuration packet
  with opcode 4 (flush done).
  The DMA drops every frame request received before ``RESET`` before it
  sends flush done, and software sets up or restarts exchanges only after it
  (section Resets).

Hand-off
--------

``make handoff`` writes the views into ``build/handoff`` from the final
database of the flow, and ``make check-views`` holds them to the final
netlist's ports.
A view that cannot be written stops the target.

============================  =================================================
File                          Content
============================  =================================================
``gds/fctx.gds``              merged GDS, checked to hold no shape in the notch
``lef/fctx.lef``              abstract: pins, M9 supply pins, obstructions on
                              M1 to M7 as the notched outline, M8 straps
``lib/fctx_CORNER.lib``       timing models of func at SS, FF and TT, each
                              written in a session of its own, without port
                              drivers
``netlist/fctx.v``            final netlist without fill and taps
``netlist/fctx_physical.v``   final netlist with fill and taps
``spef/fctx_CORNER.spef``     parasitics of the final extraction
``sdc/fctx_MODE_CORNER.sdc``  constraints of func, shift and capture at each
                              corner
============================  =================================================

ASAP7 has one set of extraction rules, so the three SPEF files hold the same
extraction.
The SRAMs have no layout in the kit, so their cells in the GDS are empty.

The hand-off constraints are the mode's constraint files written out as one
file, with every exception and its reason, sourcing nothing.
In place of the sign-off command's mean-arrival procedure each port budget
carries the mean arrival of its corner as a number, on the port clock that
the controller passes in that mode (link_clk and fab_clk, or scan_clk in
shift).
They rely on the following:

* the clocks are propagated through the block's built trees, which the file
  sets;
* the corner's SPEF is read, because the arrivals were measured with it;
* the block is timed flat or with its own Liberty model, by pins and ports,
  never by a module's pins;
* the case analysis of the mode holds at the pins (test_mode, scan_en and,
  in shift and capture, both resets high).

Read back at their corners on route-0692-aj, the func files give a worst
setup slack of 43.3 ps at SS, 184.2 ps at FF and 144.4 ps at TT, against
43.3, 173.5 and 132.7 ps with the project's constraints.
At SS both give the slack of a path inside the scheduler, which no port
budget touches.
At FF and TT the two differ at the FC-1 and fabric ports (the project's
worst path starts at fc0_tx_ready), because the project's constraints
count the port budget from one register's clock pin with its derates and
the hand-off files count it from the mean arrival as a number.
The Liberty models leave out exceptions with ``-through`` or ``-to``, so
they can be tighter than the block.

``make reports`` writes setup and hold reports of every mode at SS, FF and TT
into ``build/reports``, and ``make timing-summary`` their run record
(run record *Timing reports of route-0692-aj*).
``make pulse`` runs the controller pulse simulation on the final netlist
(run record *Controller pulses on the final netlist of route-0692-aj*).

The project's own constraints (``constraints/``) stay the source of the
hand-off files, and the routed DEF and the synthesized netlist stay in
``build/flow``.

The views come from route-0692-aj, whose whole sign-off run gave
``SIGNOFF PASS`` (run record *Thirteenth whole sign-off run,
route-0692-aj*).
The rate of fully shuffled reads at the slot's alignment, which the
sign-off does not judge, is listed as open with the sign-off
configuration.
