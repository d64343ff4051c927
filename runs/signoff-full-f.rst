Sixth whole sign-off run, route-0692-v
======================================

Route-0692-v is the layout of commit ``599eaca`` (``runs/route-0692-u.rst``).
A clean clone of ``599eaca`` ran ``make signoff``: the flow from synthesis
to GDS at twelve threads, which gave the same 18 violations at the routing
stage and the same ECO trials down to 0 as route-0692-v, then
``signoff run signoff/fctx.toml --record -j 4``.
Both together took 137 minutes and gave::

   SIGNOFF FAIL fctx (not signed off): 23 passed; failed: routing,
   electrical; open: mutants, drc; not applicable: lock, frozen, antenna,
   rebuilt, levels, faults, record

Since the sign-off run failed, ``make signoff`` stopped before the
project's own checks; they ran afterwards in the same clone
(``make check-floorplan check-floorplan-routed check-cases
check-cases-routed check-own check-own-cases``, 12 minutes) and all passed:
the floorplan and scan check on the floorplan, placed and routed designs
(``CHECK finished with 0 failures``), the controller pulses
(``PULSE PASS``), the four-state reset run (``RESETX PASS``), the staging
rows under split requests, the scan shift through all 32 chains
(``SCAN PASS after 654 shifts``) and the clock figures in func and capture
at SS and FF; each of their 14 bad cases failed as it must.
``runs/signoff.csv`` was written by ``--record``, not by hand.

===========  =======  ========================================================
Check        Verdict  Figures and the report's lines
===========  =======  ========================================================
routing      FAIL     every item passed: ``rules: 0 violations``, ``shorts:
                      0 shorts``, ``opens: 0 of 107788 signal nets open``,
                      router_violations 0; it failed only on ``nothing fails
                      under the pending row fctx:routing:*: remove the row``,
                      which was written before the run for the 10 markers of
                      route-0692-s and has since been removed
electrical   FAIL     16 of 19; ``slew/func/SS: 1 pins over; worst
                      hold25785/Y 0.3228 ns (at most 0.32)``, the same in
                      shift and capture; an HB1xp67 hold buffer at the
                      driver end of a 64 um wire to a context SRAM's data
                      pin; capacitance within limits everywhere
drc          OPEN     3 of 4; ``rule/V0.M1.AUX.3: 1 ... at (111.32, 8.23)``,
                      inside an AOI21xp5_ASAP7_75t_SL cell, on 76 of 378
                      windows; the V6 marker of route-0692-s is gone;
                      47,696 markers in 18 rules that stock blocks break too
                      are not judged
mutants      OPEN     ``all: 83.333 % (at least 85), 25 of 30 caught``, the
                      same five survivors; control 17 of 20
slack        PASS     57 of 57; setup +51.9 ps at SS in func and capture,
                      +124.7 ps in shift; hold +21.7 ps at SS, +13.2 ps at
                      TT, +7.2 ps at FF
ir           PASS     VDD 2.01% (14.1 mV, lower staging SRAMs), VSS 2.90%
                      (20.3 mV, a clock buffer between the staging rows),
                      at most 3%
lvs          PASS     7 of 7; no short, no open of 107,790 nets
clocks       PASS     port skew at most 14.2 ps; clock latency 276.7 ps
                      (fab_occ in shift at SS), skew 20.5 ps
bench        PASS     12 runs; intake rate 99.38%, shuffled at the slot's
                      alignment 99.95%, mixed alignment 98.64%
others       PASS     size, placement, structure, grid, design, equiv, rtl,
                      crossings, macros, coverage, power (254.2 mW),
                      parasitics, corners, gatesim (24 of 24), sdc,
                      constrained, exceptions, goals
===========  =======  ========================================================

Against the whole run on route-0692-s (``runs/signoff-full-e.rst``):

======================  =============  =============
Figure                  route-0692-s   route-0692-v
======================  =============  =============
routing markers         10             0
DRC markers             2              1
setup, SS               +40.4 ps       +51.9 ps
hold, FF                +5.5 ps        +7.2 ps
IR drop, VDD / VSS      2.96 / 2.77%   2.01 / 2.90%
max slew                within limit   0.3228 ns, limit 0.32
power                   255.0 mW       254.2 mW
======================  =============  =============

What followed
-------------

* The pending rows ``router_violations`` and ``fctx:routing:*`` were
  removed, and the DRC and mutation rows name this run.
* The ECO stage now reads slews on extracted wires and gives the driver of a
  pin over its limit its cell's SLVT twin (``dcfd341``). On route-0692-v's
  routed database it swapped ``hold25785`` to HB1xp67_ASAP7_75t_SL and left
  no pin over its limit and the router's count at 0; that layout is
  route-0692-z. ``signoff run signoff/fctx.toml --only electrical,slack
  -j 2`` on it gave::

     PASS  electrical   19 of 19 items passed, 976 s
     PASS  slack        57 of 57 items passed, 978 s

  with setup +51.9 ps and hold +7.2 ps, as on route-0692-v.
* Repairing slew again behind hold repair in the routing stage instead
  (route-0692-y) put a buffer on that wire, but that new draw ended the ECO
  stage at 6 violations, so it was not kept.
