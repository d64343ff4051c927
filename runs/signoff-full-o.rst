Fifteenth whole sign-off run, route-0692-ak
===========================================

The same clean clone beside the specification's lock as the fourteenth run
(run record *Fourteenth whole sign-off run, route-0692-ak*) was moved to
commit ``7d5304d``, whose RTL, constraints and flow are those of
``812b0ec``, and ran ``make signoff``.
Make redid no flow stage, so the layout is route-0692-ak as before.
The bench adds the case ``port_engine``, and the configuration the extra
bench ``long_exchange`` of the coverage and mutation checks.
A run of ``15597f6``, with ``port_engine`` alone, was stopped in its first
half, once the mutation check on its own had shown that the survivors
stayed.
``signoff run signoff/fctx.toml --record -j 4`` gave::

   SIGNOFF PASS fctx: 28 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults, record

It took 127 minutes.
``runs/signoff.csv`` was written by ``--record``, not by hand.

===========  =======  ========================================================
Check        Verdict  Figures and the report's lines
===========  =======  ========================================================
lock         PASS     2 of 2; ``0 of 1 locked files are missing or changed``
routing      PASS     5 of 5; ``0 violations``, ``0 shorts``, no open net
electrical   PASS     19 of 19; worst slew at SS 0.298 ns at rebuffer22910/A
                      (at most 0.32)
slack        PASS     57 of 57; setup +56.5 ps at SS in func and capture,
                      +157.5 ps in shift; hold +21.2 ps at SS, +11.8 ps
                      at TT, +7.9 ps at FF
ir           PASS     VDD 2.02%, VSS 1.84%, at most 3%
lvs          PASS     7 of 7; no short, no open
drc          PASS     3 of 3; 76 of the die's 378 windows, no judged marker
crossings    PASS     14 of 14
mutants      PASS     ``all: 86.667 % (at least 85), 26 of 30 caught``,
                      ``control: 90 % (at least 70), 18 of 20 caught``
bench        PASS     12 runs; intake rate 99.38%, shuffled at the slot's
                      alignment 99.90%, mixed alignment 98.62%
coverage     PASS     lines 99.5% (1,808 of 1,817), branches 98.9% (776 of 785)
gatesim      PASS     24 of 24
others       PASS     size, placement, structure, grid, design, equiv, rtl,
                      macros, power (254.8 mW), parasitics, corners, clocks,
                      sdc, constrained, exceptions, goals
===========  =======  ========================================================

The mutation check notes what binds at a release::

   note: all: 83.3% by the design's own bench alone, which is what binds at
   a release
   note: control: 90.0% by the design's own bench alone, which is what binds
   at a release

The survivors are those of the mutation check alone on ``7d5304d`` (run
record *Fourteenth whole sign-off run, route-0692-ak*).
The project's own checks that ``make signoff`` runs after the verdict all
passed: the floorplan and scan check on the floorplan, placed and routed
designs (64.4% starting utilization, 15 fab chains of 591 or 592 flops and
17 link chains of 557 or 558), the controller pulses (``PULSE PASS``), the
four-state reset run (``RESETX PASS``, no unknown sample in any reset), the
staging rows under split requests (``ROWS PASS 16571 staging writes
checked``), the scan shift through all 32 chains (``SCAN PASS after 656
shifts``) and the clock figures in func and capture at SS and FF; each of
their bad cases failed as it must.
``make signoff`` took 142 minutes and ended with status 0.
The sign-off does not judge the rate of fully shuffled reads at the slot's
alignment, which stays open in ``signoff/pending`` at 99.90%.
