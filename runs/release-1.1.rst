Release 1.1
===========

Release 1.1 is commit ``0d738df``, the RTL of ``e4ba163`` (the acknowledge
crossing) on the layout route-0692-aj, with the directed bench cases of the
review rows that still had planned ones.
A clean clone of it was made beside the specification's lock, so that the
lock was judged.
It built the flow with ``make gds`` at twelve threads in 7 minutes, which
gave a final DEF equal byte for byte to the one of the thirteenth whole
sign-off run (run record *Thirteenth whole sign-off run, route-0692-aj*).

Release run
-----------

``signoff run signoff/fctx.toml --release -j 4`` took 250 minutes and
ended with status 0::

   SIGNOFF PASS fctx: 29 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults

Under the release bars nothing was open, and ``record`` compared the run's
figures with ``runs/signoff.csv`` of the release commit
(``22 of 22 items passed``, for example ``99.38, recorded as 99.38``).
The bench with the directed cases passed its twelve runs, gate-level
simulation 24 of 24, coverage 99.1% of lines (1,795 of 1,811) and 98.0% of
branches (768 of 784), and the mutants::

   86.667 % (at least 85), 26 of 30 caught
   90 % (at least 70), 18 of 20 caught

The control survivors of the thirteenth run, fabric_intake.sv:392 and
clock_controller.sv:43, are caught, and config_regs.sv:270 and
final_sweeper.sv:126 survive (run record *Mutants of the acknowledge
crossing*).
Each bench model of the larger testbench took about half an hour to
compile, against about eight minutes before the directed cases, since
nearly all of it is one compilation unit, and the run builds its models one
after the other, which made this run twice as long as the thirteenth.
The project's own checks then ran in the same clone
(``make check-floorplan check-floorplan-routed check-cases
check-cases-routed check-own check-own-cases``, 10 minutes, status 0): the
floorplan and scan check on the floorplan, placed and routed designs, the
controller pulses (``PULSE PASS``), the four-state reset run
(``RESETX PASS``), the staging rows (``ROWS PASS 16571 staging writes
checked``), the scan shift through all 32 chains (``SCAN PASS after 656
shifts``) and the clock figures, and each of their 14 bad cases failed as it
must.

Views, reports and pulses
-------------------------

From the same clone, ``make handoff`` built every hand-off view from the
release's database and its view checks passed, and ``make reports`` wrote
the setup and hold reports of every mode at SS, FF and TT, with the same
worst slacks as run record *Timing reports of route-0692-aj* (setup
+43.3 ps at SS, hold +8.9 ps at FF).
``make pulse`` ran the controller pulse simulation on the release's final
netlist and gave ``PULSE PASS`` with the same pulse counts and widths as run
record *Controller pulses on the final netlist of route-0692-aj*.

Not run
-------

``make signoff`` was not run from a clean checkout of ``0d738df``.
The thirteenth whole run made it on the same design files and the same DEF,
with the bench of ``eb1c113``, before the directed cases.
