Fourteenth whole sign-off run, route-0692-ak
============================================

Route-0692-ak is the RTL with the repairs of DR-42 to DR-46 (run record
*RTL repairs of release 1.1 and route-0692-ak*), built by the current flow.
A clean clone of commit ``812b0ec`` was made beside the specification's
lock, so that the lock was judged, and ran ``make signoff``.
Its flow stages had been built in that clone from the files of ``0de9123``,
whose RTL, constraints and flow are those of ``812b0ec``, so make redid none of them
(final DEF equal byte for byte to the one built in the working tree).
``signoff run signoff/fctx.toml --record -j 4`` then gave::

   SIGNOFF FAIL fctx (not signed off): 27 passed; failed: mutants; not
   applicable: frozen, antenna, rebuilt, levels, faults, record

It took 115 minutes.
Two earlier starts of this run in the same clone were stopped: the first
because its design check refused the bench's override of the design's
``ENGINES`` (``fail bench/parameters: 1 overrides of the design's
parameters``), which ``48f0093`` took out, and the second after its bench
model had compiled for over an hour, which ``812b0ec`` cut to three minutes
(run record *CI time*).

===========  =======  ========================================================
Check        Verdict  Figures and the report's lines
===========  =======  ========================================================
lock         PASS     2 of 2; ``0 of 1 locked files are missing or changed``
routing      PASS     5 of 5; ``0 violations``, ``0 shorts``,
                      ``0 of 107521 signal nets open``
electrical   PASS     19 of 19; worst slew at SS 0.298 ns at rebuffer22910/A
                      (at most 0.32)
slack        PASS     57 of 57; setup +56.5 ps at SS in func and capture,
                      +157.5 ps in shift; hold +21.2 ps at SS, +11.8 ps at
                      TT, +7.9 ps at FF
ir           PASS     VDD 2.02%, VSS 1.84%, at most 3%
lvs          PASS     7 of 7; no short, no open of 107,523 nets
drc          PASS     3 of 3; 76 of the die's 378 windows, no judged marker;
                      45,889 markers in 16 rules that stock blocks break too
                      are not judged
crossings    PASS     14 of 14, with a ``reset`` and a ``synchroniser`` entry
                      for each reset pin
mutants      FAIL     ``all: 83.333 % (at least 85), 25 of 30 caught``,
                      ``control: 90 % (at least 70), 18 of 20 caught``
bench        PASS     12 runs in 53 s; intake rate 99.38%, shuffled at the
                      slot's alignment 99.90%, mixed alignment 98.62%
coverage     PASS     lines 99.5% (1,808 of 1,817), branches 98.9% (776 of
                      785)
gatesim      PASS     24 of 24
others       PASS     size, placement, structure, grid, design, equiv, rtl,
                      macros, power (254.8 mW), parasitics, corners, clocks,
                      sdc, constrained, exceptions, goals
===========  =======  ========================================================

The survivors of the draw of all modules::

   survivor 5 (all): rtl/scheduler.sv:346: u_sched.flight_port[2] stuck at 1
   in 'flight_port[e] == 2'(p)', in the logic of u_sched.u_planner.engine_ports
   survivor 10 (all): rtl/exchange_picker.sv:67:
   u_sched.u_sweeper.u_picker.found stuck at 1
   survivor 14 (all): rtl/reset_sync.sv:80: u_link_reset.test_mode_n stuck at
   1 at pin B1 of u_link_reset.u_own_late_mux_cell
   survivor 29 (all): rtl/frame_planner.sv:322:
   u_sched.u_planner.first_sector[15] stuck at 0
   survivor 31 (all): rtl/partial_queue.sv:72: u_intake.drain_all stuck at 0
   in '~drain_all', in the logic of u_intake.gen_engine[2].u_queue.matched

and of the control draw::

   survivor 104 (control): rtl/config_regs.sv:274: u_config.u_ack_fifo.wr_ready
   inverted as the condition of 'ack_pending <= 1'b0;'
   survivor 106 (control): rtl/reorder_tracker.sv:135: '~xrst' stuck at 1 in
   '~xrst & (release_now[2*e] | release_now[2*e+1])'

Survivors 10, 29 and 31 survived every earlier draw, and their reasons are
in run record *Mutants of the changed RTL*; 104 is the acknowledge mutant of run
record *Mutants of the acknowledge crossing*.
Survivor 5 sits on the same line as the earlier scheduler.sv:324, and
``flight_port[2]`` is bit 2 of the flattened vector, bit 0 of engine 1's
port.
Since the repair of DR-44 a discarded slot binds nothing, and with four
engines a port with no frames always finds the engine of its own index
idle, so engine 1 only ever carries port 1, whose bit 0 is already 1, and
the mutant changes nothing that a run can reach.
The bench case ``port_engine`` (``15597f6``) was first written against the
same bit of engine 2; it checks the port rule of the engine choice and
kills that mutation on a copy of the RTL, but not survivor 5.
Survivor 29 needs an exchange whose frames start at sector 32,768 or
beyond, which the interface allows (up to 65,535 sectors) and no case sent.
The case ``long_exchange`` (``7d5304d``) sends 32,776 sectors in 8,325
frames, 1.58 ms of simulated time and 142 s in the sign-off's simulator,
too long for the bench's budget and for gate-level simulation, so it is an
extra bench of the sign-off configuration, which the coverage and mutation
checks count and a release run does not.
It fails on a copy of the RTL with that mutation (frame 8323 requested at
offset 1976 where 16,779,192 is expected) and passes on the RTL.
Survivor 14 changes the late reset of the link side only in test mode,
where the tester holds the pins inactive, so it changes nothing that a
functional case can see.
Survivor 106 lets a release count step at the first edge of a fab reset,
which the reset then clears.

The project's own checks were not run after this verdict, since make stops
at the failed sign-off.

``signoff run signoff/fctx.toml --only mutants -j 6`` on ``7d5304d``, in the
working tree beside the whole run of that commit, then gave::

   PASS  mutants      2 of 2 items passed, 2204 s
   note: all: 83.3% by the design's own bench alone, which is what binds at
   a release
   note: control: 90.0% by the design's own bench alone, which is what binds
   at a release

with survivors 5, 10, 14 and 31 in the draw of all modules (26 of 30) and
104 and 106 in the control draw (18 of 20).
A release run counts the design's own bench alone, and there the draw of
all modules stays at 25 of 30.
