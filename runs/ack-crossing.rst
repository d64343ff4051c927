Acknowledge crossing and route-0692-aj
======================================

Cause
-----

Until commit ``e4ba163`` the acknowledge of a final message went to the link
side through the configuration FIFO.
While an acknowledge waited to be written, the configuration ready was low,
so each acknowledge took a write cycle from the intake (DR-37 in *Design
review*), and with a full configuration FIFO the acknowledge could not leave
at all.
The bench case ``ack_loop`` (run ``review+ack_loop``) builds the state of
DR-41 from the ports: fabric_out_ready is held low, the message FIFO holds
two final messages and two frame requests, a third request waits in the
link message register, and a ``CONTEXT`` write to an active exchange holds
the configuration sequencer until it can send its ``ERROR``.
Ten more writes fill the configuration path, and the case checks that the
intake holds a write for 500 fab cycles before it lets fabric_out_ready
rise.

On the frozen RTL the ``READ_DATA`` and the first ``EXCHANGE_DONE`` leave
and then nothing moves.
The acknowledge of that final message waits for the full configuration
FIFO, the second final message waits for the acknowledge at the head of the
message FIFO, and the planner has taken the freed message register.
The case's watchdog ends the run with ``BENCH FAIL`` after 3,000 fab cycles
without progress, at seeds 1 to 3 in the simulator and at the sign-off
bench's seed.

Fix
---

Acknowledges now cross in a Gray FIFO of their own (``u_ack_fifo``, two
entries of an exchange number, fab to link), which the link side empties in
every cycle, and the configuration ready no longer depends on them.
The crossing list of the sign-off configuration names its pointers and
words, and *Plan of fctx* gives its size.
With the fix ``ack_loop`` passes at seeds 1 to 4 and at the sign-off bench's
seed, with the messages in the order ``READ_DATA``, two final messages,
three requests and the ``ERROR``.

Every bench run passed at seeds 1 to 30 in the simulator except
``intake_split`` at seeds 16, 17 and 23, which took fully shuffled reads at
the slot's alignment at 99.87 to 99.89% against the run's 99.9% check.
The frozen RTL fails seed 26 of that run at 99.85%, and 13 of 30 seeds hold
some completions on both.
The mean rate over the 30 seeds is 99.969% with the fix and 99.977%
without it, so the open item of shuffled reads is neither cured nor made
worse by it.
At the sign-off bench's seed the run reads 99.90%, against 99.95% on the
frozen RTL.

Layout
------

The layout was built again from synthesis by the current flow at twelve
threads, as route-0692-aj.
Its first pass met every target, so no setting changed.

==========================  ================  ================
Figure                      route-0692-ai     route-0692-aj
==========================  ================  ================
synthesized cells           92,093            91,484
registers in scan chains    18,307            18,339
instances without fill      108,436           107,849
starting utilization        64.5%             64.4%
setup, SS (reports)         +45.3 ps          +43.3 ps
hold, FF (reports)          +7.4 ps           +8.9 ps
router violations           0                 0
SLVT share                  9.7%              6.5%
skew link / fab, SS         17.7 / 19.0 ps    22.8 / 14.2 ps
insertion link / fab, SS    232.0 / 248.3 ps  243.5 / 253.5 ps
==========================  ================  ================

The cell counts are the sign-off's (``runs/signoff.csv``), the timing
figures those of ``make reports`` (run record *Timing reports of
route-0692-aj*), the clock figures those of ``make check-clocks`` and the
chains those of ``make check-floorplan``.
The synthesis log gives::

   Note: [FLOW-040] 91506 cells, 18357 of them registers, area 19378.7

and the ECO stage::

   ECO router violations 0 in the router's report after hold repair
   ECO instances 107849 without fill, SLVT 6.5% of 104956 cells without taps and macros

The whole sign-off run on this layout is in run record *Thirteenth whole
sign-off run, route-0692-aj*.
