RTL repairs of release 1.1 and route-0692-ak
============================================

Five faults of the RTL of ``e4ba163`` broke rules of *Interface of fctx*
and *Plan of fctx*.
Each fault except the reset crossing has a bench case, built from the
ports, that fails on that RTL and passes after the repair.
The repaired RTL was laid out once, from synthesis, as route-0692-ak.

Faults and repairs
------------------

* **A frame held by tx_ready low through a fab reset.**
  The scheduler's abort was high only while the fab reset was seen in the
  link domain, and the framer takes it at an E2 edge, which ``tx_ready``
  gates.
  With ``tx_ready`` low through that window the framer never took it, the
  end of the sweep cleared the port's owner, the port mux withdrew the held
  word, and the engine stayed busy with a frame that never ended.
  The engine now holds the abort until its frame has ended, and the
  scheduler keeps the port with that engine, and starts no frame on it,
  until the engine can take a frame again.
  The sweep keeps the credit of a frame whose SOF is on the port or taken,
  and the frames-sent count follows the port owner.
  Case ``reset_held_frame`` (run ``reset_both+first_start+reset_held_frame``).
* **Register reads held frame requests off fabric_out.**
  Outside a flush the answer of ``FAB_DROPS`` and the read data FIFO went
  ahead of the message FIFO.
  The message FIFO's head now goes first unless it is a final message, then
  the intake's ``ERROR`` messages, then a final message, and ``READ_DATA``
  last, so that no answer stream can hold the link side's messages.
  During a flush only ``RESET`` and ``READ_DATA`` leave, as before.
  Case ``read_poll_order`` (run ``review+ack_loop+read_poll_order``).
* **A restarted exchange bound to its earlier run's discarded slot.**
  The binding lookup matched slot entries of an exchange by number,
  discarded entries of a run that a failed check had ended among them.
  It now skips discarded entries and a discarded frame in flight, and the
  retire step of a discarded frame decides no outcome of the exchange.
  Case ``restart_binding`` (run ``unaligned+pi_restart+restart_binding``,
  seed 2), and every run now fails a request that puts frames of one port
  in two engines.
* **The other domain's reset assertion was not synchronized.**
  Each domain's second synchronizer cleared asynchronously with the other
  domain's pin, so logic that survives that reset saw it at any phase.
  It is now a two-flop synchronizer of the pin without a clear.
  Registers that the other domain reads (the write side of the four Gray
  FIFOs and the tracker's release counts) stop at the first edge of their
  own reset and clear only at the sixth, from a five-flop synchronizer, so
  that a reader that has not yet seen the reset never sees them jump.
  The crossing list gives each reset pin a ``reset`` entry for its own
  domain and a ``synchroniser`` entry for the other domain and the late
  clear.
  Zero-delay simulation cannot show this fault, so it has no bench case.
* **fabric_in_ready fell with the pin.**
  The port was ``ready_q & ~rst``, with ``rst`` asserted asynchronously.
  It is now ``ready_q`` alone, cleared at the first fab_clk edge of the
  reset.
  Case ``reset_ready_edge`` (run
  ``reset_fab+setup_reset+final_repeat+reset_ready_edge``).

The cases on the RTL of ``e4ba163`` and on the repaired RTL, in the
simulator at seed 1 (and the seed of the run), four engines:

=================  ====================================================  ==========
case               first failure on ``e4ba163``                          repaired
=================  ====================================================  ==========
reset_held_frame   port 3 dropped its held word after 71 link cycles     pass
                   with tx_ready low; then one word repeated with
                   tx_valid high (27,913 errors)
read_poll_order    ``READ_DATA`` left 382 fab cycles after the start,    pass
                   ahead of the ``FRAME_REQUEST``; no request in 4,000
                   fab cycles
restart_binding    no final message for the stopped new run within       pass
                   2,000 fab cycles; with credit no request within
                   2,000 fab cycles
reset_ready_edge   fabric_in_ready changed 0 ps after fab_rst_n fell     pass
                   50 ps after a fab_clk edge (10 errors)
=================  ====================================================  ==========

All twelve bench runs of ``design.json`` pass on the repaired RTL at seeds
1, 3, 4 and 5 in the simulator (seed 2 where the run names it).
With two engines, on a copy of the bench whose design instance is set to
two engines, eleven of the twelve runs pass at seed 1.
``unaligned+intake_offset_stall`` fails there with 38 errors, as it does
on the RTL of ``e4ba163``, because that case holds six reads at once,
which two engines' slots cannot take.
The sign-off's bench builds four engines only.
The run ``intake_split`` at seeds 1 to 30 holds some fully shuffled
completions at the slot's alignment at 13 seeds and fails its own 99.9%
check at seeds 16, 17 and 23 (99.87 to 99.89%), with a mean of 99.969%,
exactly as on the RTL of ``e4ba163``.

For the reset crossing, scratch runs in the simulator with a 300 ps and a
650 ps delay on the other domain's pin counted the changes of the
crossing reset, and of the logic behind it, that came away from a clock
edge: 110, 60 and 55 in the runs ``reset_fab``, ``reset_link`` and
``reset_both`` before the repair and none after it.
The synchronizer alone, without the late clear, let a reader see the
writer's pointers jump before its own reset (12 jumps and 5 bench failures
at 300 ps), which is why the crossing registers clear late.
By the cycle counts the reader takes the reset at least 0.7 ns before
any pointer moves, not counting the skew inside a domain.

Changed cycle counts
--------------------

* With ``tx_ready`` high, the EOFa of a fab reset is presented after the
  fourth link_clk edge from the pin's fall, at 16 phases of the fall over a
  link period with four and with two engines; a frame whose EOF was taken
  after the fall stops its exchange, even as its last frame.
* After a reset pin rises, ``fabric_in`` takes its first beat and
  ``fabric_out`` takes ``RESET`` at the fourth fab_clk edge, one later
  than before, because ``fabric_in_ready`` now clears in reset.
* The sweep of a fab reset needs 26 of the 46 link cycles that the
  shortest reset gives, so the minimum reset length stays 32 fab_clk
  cycles.

Layout
------

The layout was built again from synthesis by the current flow at twelve
threads, as route-0692-ak, and met every target on its first pass.
A clean clone built it again with the same final DEF.

The figures of the flow, from the ECO stage's log, ``make reports`` and
``make check-clocks`` on the final database:

=========================  ======================  ======================
figure                     route-0692-aj           route-0692-ak
=========================  ======================  ======================
setup WNS at SS            +43.3 ps                +45.9 ps
hold WNS at FF             +8.9 ps                 +7.9 ps
router violations          0                       0
synthesized cells          91,484                  91,438
instances after the ECO    107,849                 107,928
SLVT share                 6.5%                    10.9%
skew link, fab at SS       22.8 ps, 14.2 ps        14.9 ps, 18.0 ps
insertion link, fab at SS  243.5 ps, 253.5 ps      247.1 ps, 259.7 ps
scan chains                15 of 591 or 592 and    15 of 591 or 592 and
                           17 of 556 or 557        17 of 557 or 558
=========================  ======================  ======================

The SLVT share grew from 6.5% to 10.9%, well inside its 25%, at the same
slack.
The controller pulses on the final netlist are those of route-0692-aj
(run record *Controller pulses on the final netlist of route-0692-ak*).

What was not run
----------------

* The protocol models (``make model``) were not changed or run again.
  Their binding already skips discarded slots, the rule that the RTL now
  follows, and they hold no register reads.
* The two-engine runs were made in the simulator only, not in the
  sign-off's bench.
* The reset crossing's margin rests on cycle counts and the scratch runs
  above, not on a timing check across the two clocks.
