Seventh whole sign-off run, route-0692-z
========================================

Route-0692-z is route-0692-v with the ECO stage's slew step, which gives
the one hold buffer over its slew limit its SLVT twin
(``runs/signoff-full-f.rst``).
A clean clone of commit ``11a964b`` ran ``make signoff``: the flow from
synthesis to GDS at twelve threads (18 violations at the routing stage, the
same ECO trials down to 0, and ``ECO slew 1 pins over their limit, 1
drivers swapped``), then ``signoff run signoff/fctx.toml --record -j 4``
and the project's own checks.
The sign-off run gave::

   SIGNOFF OPEN fctx (not signed off): 25 passed; open: mutants, drc;
   not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Both open items are listed in ``signoff/pending``.
``runs/signoff.csv`` was written by ``--record``, not by hand.

===========  =======  ========================================================
Check        Verdict  Figures and the report's lines
===========  =======  ========================================================
routing      PASS     5 of 5; ``rules: 0 violations``, ``shorts: 0 shorts``,
                      ``opens: 0 of 107788 signal nets open``,
                      router_violations 0
electrical   PASS     19 of 19; worst slew at SS 0.2923 ns (at most 0.32)
slack        PASS     57 of 57; setup +51.9 ps at SS in func and capture,
                      +124.7 ps in shift; hold +21.7 ps at SS, +13.2 ps at
                      TT, +7.2 ps at FF
ir           PASS     VDD 2.01% (14.1 mV), VSS 2.90% (20.3 mV), at most 3%
lvs          PASS     no short, no open of 107,790 nets
drc          OPEN     3 of 4; ``rule/V0.M1.AUX.3: 1 ... at (111.32, 8.23)``,
                      as on route-0692-v; 47,696 markers in 18 rules that
                      stock blocks break too are not judged
mutants      OPEN     ``all: 83.333 % (at least 85), 25 of 30 caught``
clocks       PASS     clock latency 276.7 ps, skew 20.5 ps, port skew
                      14.2 ps
bench        PASS     intake rate 99.38%, shuffled at the slot's alignment
                      99.95%, mixed alignment 98.64%
others       PASS     size, placement, structure, grid, design, equiv, rtl,
                      crossings, macros, coverage, power (254.2 mW),
                      parasitics, corners, gatesim, sdc, constrained,
                      exceptions, goals
===========  =======  ========================================================

The project's own checks that ``make signoff`` runs after an open verdict
all passed: the floorplan and scan check on the floorplan, placed and
routed designs, the controller pulses (``PULSE PASS``), the four-state
reset run (``RESETX PASS``), the staging rows under split requests
(``ROWS PASS 16571 staging writes checked``), the scan shift through all
32 chains (``SCAN PASS after 654 shifts``) and the clock figures in func
and capture at SS and FF; each of their 14 bad cases failed as it must.
``make signoff`` took 132 minutes in all and ended with status 0.

This run did not reach SIGNOFF PASS because of the two open items: the
V0.M1.AUX.3 marker, whose cause is not traced, and the mutation score of
the frozen RTL, whose five survivors the records explain
(``runs/mutants-cf79709.rst``).
