Port buffers and slew repair behind the tree
============================================

Sign-off's electrical check on the layout of ``runs/route-0692-b.rst``
failed on two items. Runs route-0692-c and route-0692-d are the flow's
answer. Both took the same placed database (RTL of commit ``d7cadd4``,
ENGINES = 4) through ``make cts route gds`` at 8 threads.

::

    fail slew/func/SS: 12 pins over; worst rebuffer21495/A 0.3378 ns (at most 0.32)
    fail port_buffers: 39 ports meet logic with no buffer or pad between:
         fabric_in_valid, fc0_tx_credit, fc0_tx_ctrl[1], fc0_tx_ctrl[2], ...

The placement stage buffers no ports, and no stage after it repaired design
rules. In route-0692-c the clock tree stage put a BUFx2 on every switching
port before the tree (310 inputs and 454 outputs; clock and constant ports
are left out) and repaired slew with a 10% margin after the tree and again
on the global routes. Sign-off's electrical check then still failed on two
items.

::

    fail slew/func/SS: 10 pins over; worst u_intake.gen_engine[3].u_queue.wr_addr[1]$_DFF_P_/SE
         0.4084 ns (at most 0.32)
    fail port_buffers: 1 ports meet logic with no buffer or pad between: link_rst_n

The scan enable is held by case analysis in every mode, so slew repair
passed over its tree, and the buffer that placement had put behind
link_rst_n was taken out by setup repair on its bounded path. In
route-0692-d slew repair includes the nets under case analysis, and the
buffers behind the reset and capture trigger pins are kept from repair.

Results
-------

All timing is on extracted wires of the routed database, the worst of all
three modes.

======================================  ============  ============  ============
Figure                                  route-0692-b  route-0692-c  route-0692-d
======================================  ============  ============  ============
Worst setup slack, link_occ (SS)        +22.1 ps      +48.4 ps      +41.5 ps
Worst setup slack, fab_occ (SS)         +54.9 ps      +56.7 ps      +54.4 ps
Worst setup slack, any group (SS)       +22.1 ps      +31.0 ps      +41.5 ps
Worst hold slack (FF)                   +5.6 ps       +5.9 ps       +6.4 ps
Global route overflow, after repair     5 tracks      1 track       9 tracks
Router violations                       3,354         3,515         3,334
Instances without fill                  103,257       103,920       103,711
SLVT share                              8.4%          10.7%         9.6%
Cell area before fill                   21,460 um2    21,478 um2    21,478 um2
======================================  ============  ============  ============

The overflow moves between 0 and 16 tracks from run to run with the same
settings, always on M2 and always at the same places: x = 109 to 120 um in
the lowest 25 um of the die, below the west pin edge of the last staging
SRAM of the lower row. Each time the router reports free tracks there, and
detailed routing leaves no marker. Of route-0692-d's 3,281 reported markers,
2,600 lie at the staging SRAMs' pin edges, 604 between the notch and its
ports, 1 at a tag SRAM and 76 elsewhere (18 M6 shorts, 16 M2 end-of-line,
8 M1 corner spacing and single ones), so the causes of
``runs/route-0692-b.rst`` still stand.

Clock figures of route-0692-d, routed and extracted, without derates, in
func (capture gave the same):

=========  ======  ===================  ============  ============
Clock      Corner  Insertion (rise)     Spread, rise  Spread, fall
=========  ======  ===================  ============  ============
link_occ   SS      212.5 to 244.5 ps    32.0 ps       40.6 ps
fab_occ    SS      239.3 to 269.1 ps    29.7 ps       37.3 ps
link_occ   FF      133.9 to 158.0 ps    24.0 ps       29.4 ps
fab_occ    FF      157.2 to 180.3 ps    23.1 ps       29.7 ps
=========  ======  ===================  ============  ============

Sign-off checks
---------------

We ran the sign-off command's slack and electrical checks alone on each
routed DEF, with the project's configuration pointed at that DEF in place
of the placed one.

=============================  ============================  ==========================
Check                          route-0692-c                  route-0692-d
=============================  ============================  ==========================
slack                          pass, 57 of 57 items;         pass, 57 of 57 items;
                               setup +37.2 ps, hold +5.5 ps  setup +47.5 ps, hold +6.3 ps
electrical, port buffers       fail: link_rst_n              pass
electrical, slew at SS         fail: 10 scan enable pins,    fail: the same 10 pins,
                               0.408 ns against 0.32         0.372 ns
electrical, other items        pass                          pass
=============================  ============================  ==========================

The scan enable's tree is constant in every mode, so the flow's timer gives
its nets no slew, and repair passes over them even with the nets under case
analysis included. Sign-off measures them. The cure is a slew repair of that
tree with its case analysis lifted for the repair alone.

Scan enable slew: route-0692-e
------------------------------

Route-0692-e lifts the scan enable's case analysis in every mode for the
slew repair alone, after the tree and on the global routes, and reads the
constraints again after it. The repair behind the tree then found 20 slew
violations and added 31 buffers.

=====================================  ===============================
Figure                                 route-0692-e
=====================================  ===============================
Worst setup slack, link_occ (SS)       +49.6 ps
Worst setup slack, fab_occ (SS)        +44.3 ps
Worst setup slack, any group (SS)      +36.4 ps (bounded port paths)
Worst hold slack (FF)                  +6.8 ps (shift), +7.4 ps (func)
Global route overflow                  0, then 1 track after repair
Router violations                      3,341
Instances without fill                 103,909
SLVT share                             10.7%
Cell area before fill                  21,461 um2
Insertion at SS, rise                  link 211.8 to 244.3 ps,
                                       fab 232.7 to 261.5 ps
Spread at SS, rise and fall            link 32.5 and 41.2 ps,
                                       fab 28.8 and 35.8 ps
Spread at FF, rise and fall            link 24.5 and 29.9 ps,
                                       fab 21.4 and 27.6 ps
Sign-off electrical                    pass, 19 of 19 items
Sign-off slack                         pass, 57 of 57 items; setup
                                       +42.6 ps, hold +6.9 ps
=====================================  ===============================

Not run or not judged
---------------------

- The routing, ir, power and DRC checks of sign-off did not run on these
  layouts. Its clocks check ran on route-0692-c for over 40 minutes and
  had not ended when this record was written.
