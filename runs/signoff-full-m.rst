Thirteenth whole sign-off run, route-0692-aj
============================================

Route-0692-aj is the RTL with the acknowledge crossing of ``e4ba163`` (run
record *Acknowledge crossing and route-0692-aj*), built by the current flow.
A clean clone of commit ``eb1c113``, whose RTL, constraints, flow and
sign-off configuration are those of ``e4ba163``, was made beside the
specification's lock, so that the lock was judged, and ran
``make signoff``: the flow from synthesis to GDS at twelve threads (0 router
violations before and after the hold repair, a final DEF equal byte for
byte to the one built at eight threads beside it), then
``signoff run signoff/fctx.toml --record -j 4`` and the project's own
checks.
Its bench was the bench of ``eb1c113``, without the directed cases added
after it, which do not change the figures of the runs ``workload`` and
``intake_split``.
The sign-off run gave::

   SIGNOFF PASS fctx: 28 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults, record

``runs/signoff.csv`` was written by ``--record``, not by hand.

===========  =======  ========================================================
Check        Verdict  Figures and the report's lines
===========  =======  ========================================================
lock         PASS     2 of 2; ``0 of 1 locked files are missing or changed``
routing      PASS     5 of 5; ``0 violations``, ``0 shorts``,
                      ``0 of 107483 signal nets open``
electrical   PASS     19 of 19; worst slew at SS 0.253 ns at hold23961/Y (at
                      most 0.32)
slack        PASS     57 of 57; setup +50.3 ps at SS in func and capture,
                      +160.0 ps in shift; hold +24.3 ps at SS, +13.6 ps at
                      TT, +8.2 ps at FF
ir           PASS     VDD 2.01%, VSS 1.81%, at most 3%
lvs          PASS     7 of 7; no short, no open of 107,485 nets
drc          PASS     3 of 3; 76 of the die's 378 windows, no judged marker;
                      47,672 markers in 16 rules that stock blocks break too
                      are not judged
crossings    PASS     12 of 12, the acknowledge FIFO included
mutants      PASS     ``all: 86.667 % (at least 85), 26 of 30 caught``,
                      ``control: 80 % (at least 70), 16 of 20 caught``
bench        PASS     12 runs; intake rate 99.38%, shuffled at the slot's
                      alignment 99.90%, mixed alignment 98.62%
coverage     PASS     lines 98.7% (1,788 of 1,811), branches 97.4% (764 of
                      784)
gatesim      PASS     24 of 24
others       PASS     size, placement, structure, grid, design, equiv, rtl,
                      macros, power (255.0 mW), parasitics, corners, clocks,
                      sdc, constrained, exceptions, goals
===========  =======  ========================================================

The project's own checks that ``make signoff`` runs after the verdict all
passed: the floorplan and scan check on the floorplan, placed and routed
designs (64.4% starting utilization, 15 fab chains of 591 or 592 flops and
17 link chains of 556 or 557), the controller pulses (``PULSE PASS``), the
four-state reset run (``RESETX PASS``), the staging rows under split
requests (``ROWS PASS 16571 staging writes checked``), the scan shift
through all 32 chains (``SCAN PASS after 656 shifts``) and the clock figures
in func and capture at SS and FF; each of their 14 bad cases failed as it
must.
``make signoff`` took 128 minutes and ended with status 0.

The mutation draw follows the RTL, so the control draw changed with it.
The surviving mutants are the four of the earlier runs in the draw of all
modules (scheduler.sv:324, exchange_picker.sv:67, frame_planner.sv:322 and
partial_queue.sv:72) and, in the control draw, fabric_intake.sv:392 and
clock_controller.sv:43, which the directed cases added after ``eb1c113``
kill in the simulator, and two new ones::

   survivor 105 (control): rtl/config_regs.sv:270: u_config.u_ack_fifo.wr_ready
   inverted as the condition of 'ack_pending <= 1'b0;', in the logic of
   u_config.ack_pending
   survivor 110 (control): rtl/final_sweeper.sv:126: 'state == LOAD' stuck at
   1 as the condition of 'if (state == LOAD) begin', in the logic of
   u_sched.u_sweeper.sector

The DRC deck ran only on the windows of the default seed, and the windows
outside them were not checked.
The sign-off does not judge the rate of fully shuffled reads at the slot's
alignment, which stays open in ``signoff/pending`` at 99.90%.
