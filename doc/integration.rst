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

The router keeps the notch as an obstruction, and a pin that touches it
breaks the end-of-line spacing there.
Every pin on the notch's edges, link_clk and link_rst_n included, therefore
stands 0.1 um inside the edge (``notch_inset`` in ``flow/pins.tcl``).
The PCS must reach each pin across that 0.1 um gap.
The gap removed every router marker at the notch (run record *Router
violations at the SRAM pins and the notch*).

Supply and layers
-----------------

Signals use M1 to M7 and clock nets M5 to M7.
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
against 3% per rail (run record *First whole sign-off run*), an estimate
because the SRAM views are typical only.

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
Each is asserted asynchronously, released through a two-flop synchronizer in
its own domain and also seen in the other domain through a synchronizer.
The flops behind them clear on a clock edge of their domain, so both clocks
must run while a reset is held.
Each reset must be held low for at least 32 fab_clk cycles (*Interface of
fctx*, section Resets), which is 46 link_clk cycles.
A port may take a transfer in the cycle after its domain's reset ends.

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
The interface constraints take the mean-arrival edge from a procedure of the
sign-off command, so a chip timing run needs that procedure or its own.

In func and capture on run route-0692-i, ``make check-own`` measured these
sink arrivals from the clock pin, controller included and without derates
(run record *Second whole sign-off run*).

=========  =============  ========  =============  ========
Clock      Insertion, SS  Skew, SS  Insertion, FF  Skew, FF
=========  =============  ========  =============  ========
link_occ   234.3 ps       14.2 ps   144.5 ps       10.6 ps
fab_occ    249.0 ps       18.0 ps   162.7 ps       18.1 ps
=========  =============  ========  =============  ========

Scan and test
-------------

There are 32 chains, none mixing domains.
The fab domain takes chains 0 upwards and the link domain the rest, in
proportion to each domain's flops, so the split follows the netlist.
The routed run route-0692-i has 16 fab and 16 link chains over 17,504
flops.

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
The controllers' trigger flops and the reset synchronizers are not scanned.

Hand-off
--------

* GDS from ``make gds``, merged from the routed DEF and the cells' layouts.
  The three SRAM masters are empty, because the kit's SRAMs have no layout.
* The routed netlist and DEF from the final stage, and the synthesized
  netlist from ``make synth``.
* Constraints per mode (``func.sdc``, ``shift.sdc`` and ``capture.sdc`` in
  ``constraints/``), each sourcing the shared clock, controller, interface
  and variation files.
* Timing reports from the routed stage's log (worst setup and hold slack of
  every mode at SS and FF, and the worst paths) and from the sign-off slack
  check per mode and corner.
* The controller pulse simulation on the routed netlist (``make check-own``).

The Makefile does not yet build LEF, Liberty or SPEF views, and it writes no
SDC beyond the constraint files.
The routed stage extracts parasitics only for its own timing.

The block is not signed off yet.
On run route-0692-b setup and hold are met in all three modes at sign-off,
but routing and LVS fail with router markers, eight shorts and one open net
(run record *First whole sign-off run*).
The open items are listed with the sign-off configuration.
