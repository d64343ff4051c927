Twelfth whole sign-off run, route-0692-ai
=========================================

Route-0692-ai is the four-entry RTL with the prefetch fix (``dc72d3c``, run
record *Fab reset during a prefetch flush*), the testbench's correction for
frames cut by EOFa (``c4a4805``), the routing stage's slew repair after hold
padding (``f4cbc02``) and the ECO stage's hold repair on extracted wires
(``8c78178``, run record *Eleventh whole sign-off run, route-0692-ah*).
A clean clone of commit ``8c78178`` ran ``make signoff``: the flow from
synthesis to GDS at twelve threads (0 router violations before and after
the hold repair, 54 hold buffers, no pin within 5% of its slew limit, a final
DEF equal byte for byte to the one built beside it), then
``signoff run signoff/fctx.toml --record -j 4`` and the project's own
checks.
The sign-off run gave::

   SIGNOFF PASS fctx: 27 passed; not applicable: lock, frozen, antenna,
   rebuilt, levels, faults, record

``runs/signoff.csv`` was written by ``--record``, not by hand.

===========  =======  ========================================================
Check        Verdict  Figures and the report's lines
===========  =======  ========================================================
routing      PASS     5 of 5; ``0 violations``, ``0 shorts``,
                      ``0 of 108013 signal nets open``
electrical   PASS     19 of 19; worst slew at SS 0.268 ns at hold27079/Y (at
                      most 0.32)
slack        PASS     57 of 57; setup +52.3 ps at SS in func and capture,
                      +160.7 ps in shift; hold +22.2 ps at SS, +12.5 ps at
                      TT, +7.2 ps at FF
ir           PASS     VDD 2.01%, VSS 1.81%, at most 3%
lvs          PASS     7 of 7; no short, no open of 108,015 nets
drc          PASS     3 of 3; 76 of the die's 378 windows, no judged marker;
                      46,086 markers in 17 rules that stock blocks break too
                      are not judged
mutants      PASS     ``all: 86.667 % (at least 85), 26 of 30 caught``,
                      ``control: 90 % (at least 70), 18 of 20 caught``
bench        PASS     12 runs; intake rate 99.38%, shuffled at the slot's
                      alignment 99.95%, mixed alignment 98.64%
coverage     PASS     lines 98.7% (1,793 of 1,816), branches 97.5% (766 of
                      786)
gatesim      PASS     24 of 24, ``reset_fab`` included
others       PASS     size, placement, structure, grid, design, equiv, rtl,
                      crossings, macros, power (254.3 mW), parasitics,
                      corners, clocks, sdc, constrained, exceptions, goals
===========  =======  ========================================================

The project's own checks that ``make signoff`` runs after the verdict all
passed: the floorplan and scan check on the floorplan, placed and routed
designs, the controller pulses (``PULSE PASS``), the four-state reset run
(``RESETX PASS``), the staging rows under split requests
(``ROWS PASS 16571 staging writes checked``), the scan shift through all 32
chains (``SCAN PASS after 654 shifts``) and the clock figures in func and
capture at SS and FF; each of their 14 bad cases failed as it must.
``make signoff`` took 123 minutes and ended with status 0.

The surviving mutants are the four of the earlier runs (scheduler.sv:324,
exchange_picker.sv:67, frame_planner.sv:322 and partial_queue.sv:72) and, in
the control draw, fabric_intake.sv:392 and clock_controller.sv:43.
The DRC deck ran only on the windows of the default seed, and the windows
outside them were not checked.
The sign-off does not judge the rate of fully shuffled reads at the slot's
alignment, which stays open in ``signoff/pending`` at 99.95%.
