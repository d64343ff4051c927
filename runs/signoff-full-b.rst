Second whole sign-off run
=========================

This run held the routed database of run route-0692-i (commit ``3f85d91``,
RTL of ``b5d0b10``) to the whole sign-off with
``signoff run signoff/fctx.toml --out build/flow/signoff -j 4``.
It ran alone on the machine apart from flow trials, and took 95 minutes.
It ran every check in all three modes at SS, TT and FF, and gave
``SIGNOFF FAIL``.

Results
-------

===========  =======  ========================================================
Check        Verdict  Figures and the report's lines
===========  =======  ========================================================
lock         PASS     2 of 2
design       PASS     14 of 14
bench        PASS     16 of 16 items, 11 runs
coverage     PASS     lines 98.9%, branches 97.6%
mutants      PASS     86.7% of all, 95% of control mutants
size         PASS     86,971 synthesized cells
structure    PASS     6 of 6
equiv        PASS     routed against synthesized netlist, scan_en at 0
rtl          PASS     routed netlist against the RTL; 223 of 55,712 compare
                      points rest on 20,000 random cycles
crossings    PASS     11 of 11, 3,466 crossings, on the routed netlist
gatesim      PASS     22 of 22
placement    PASS     4 of 4
macros       PASS     15 of 15
grid         PASS     7 of 7
power        PASS     254.8 mW at the workload, 198.4 mW of it in the SRAMs
ir           PASS     2.22% (15.5 mV), limit 3%
corners      PASS     14 of 14
slack        PASS     57 of 57; setup +63.6 ps at SS in func and capture,
                      +129.0 ps in shift; hold +22.0 ps at SS, +7.3 ps at FF
electrical   PASS     19 of 19
clocks       PASS     24 of 24; latency 270.5 ps, skew 20.8 ps, port skew
                      9.3 ps, clock slew 27.7 ps
sdc          PASS     34 of 34
constrained  PASS     26 of 26
exceptions   PASS     3 of 3, 28 exceptions over 1,876 endpoints
routing      OPEN     62 markers, no open and no short (listed)
goals        OPEN     intake rate 97.83 against 99 (listed)
drc          FAIL     342 markers in 5 rules on 76 of the die's 378 windows
lvs          FAIL     clean; only the rows of the first run's shorts and
                      opens were left in the open list
parasitics   FAIL     clean; only the first run's row was left in the open list
record       ERROR    ``runs/signoff.csv`` had no row for fctx
===========  =======  ========================================================

The figures at the SRAMs rest on their typical-only views and are estimates,
and so are power and IR drop.
The stale rows of LVS and parasitics came out of ``signoff/pending`` after
this run, and the next whole run writes ``runs/signoff.csv`` with
``--record``.

DRC
---

The deck ran on 76 sampled windows.
Beyond the 55,735 markers in 17 rules that stock blocks also break, it found::

   fail rule/M6.W.2: 269 of 'Max. vertical width of M6 : 640nm' at
        (190.38, 89.48) in fctx, (195.78, 89.48) in fctx ...
   fail rule/V7.M7.EN.1: 69 of 'Min. enclosure of V7 by M7 on at least two
        opposite sides : 11nm' at (87.97, 115.70) in fctx ...
   fail rule/M5.S.2: 2, rule/V0.M1.AUX.3: 1, rule/V4.S.1-2-3: 1

The M6.W.2 markers are the M6 pads of the supply via stacks from the M5
straps to the 1.6 um M8 straps, 1.536 um tall, and the V7 markers sit in
the same stacks.
The last four are at places of the router's own markers.
A grid whose M5 to M8 stacks have six rows of cuts
(``add_pdn_connect -max_rows 6``) left neither M6.W.2 nor V7.M7.EN.1 in the
same windows (``runs/route-0692-j.rst``).

Own checks
----------

``make check-own check-own-cases check-cases`` on the same layout passed:
controller pulses (two of 346 ps and 500 ps per trigger, none of the
parent's in shift), four-state run (no unknown control output after each
reset), scan shift through all 32 chains, clock figures in func and capture
at SS and FF (link insertion 234.3 ps and skew 14.2 ps, fab 249.0 ps and
18.0 ps at SS, SLVT 14.8%), and every bad case failed as it must.
``make check-floorplan-routed`` and ``make check-cases-routed`` passed on
its DEF, and ``make equiv`` proved its netlist equal to the RTL in 30 s.
