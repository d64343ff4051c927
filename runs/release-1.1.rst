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

``signoff run signoff/fctx.toml --release -j 4`` started at once after the
flow and had not ended when this record was written, two and a half hours
later.
By then it had passed::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 34 s
   PASS  placement    4 of 4 items passed, 38 s
   PASS  structure    6 of 6 items passed, 42 s
   PASS  grid         7 of 7 items passed, 61 s
   PASS  design       14 of 14 items passed, 72 s
   PASS  equiv        6 of 6 items passed, 103 s
   PASS  crossings    12 of 12 items passed, 131 s
   PASS  lvs          7 of 7 items passed, 250 s

and was compiling the bench models of its gate-level simulation.
Each bench model of the larger testbench took about half an hour to
compile beside other work, against about eight minutes before the directed
cases, since nearly all of it is one compilation unit, and the run builds
its models one after the other.
Its verdict and the project's own checks after it are not yet known.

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
