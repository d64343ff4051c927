Intake rate with split requests
===============================

With split requests, slot offset and cancellation in the RTL, the workload
run at 128 ns of read latency still gave figures under 99 for some seeds.
We traced the slot round trip on the bench of ``5c48187`` with a local
monitor of slot events (commit, request, first bytes written, release, start
and free), which the repository does not keep.

Round trip
----------

Means over the frames committed in the steady window, RTL of ``432d35e``,
simulator seeds 1 and 5 (those with idle cycles) against seed 2 (none).
A negative first line is a first request sent before the slot's previous
frame was read out.

==========================================  =========  =========  =========
Step                                        seed 1     seed 5     seed 2
==========================================  =========  =========  =========
first request, from the previous free       -54 ns     -52 ns     -41 ns
commit to request on the fab side           5.4 ns     5.4 ns     5.3 ns
request to first bytes written              226 ns     231 ns     236 ns
first bytes to release                      125 ns     124 ns     115 ns
release to start (engine busy)              27 ns      25 ns      14 ns
read-out                                    167 ns     168 ns     168 ns
free to free                                496 ns     502 ns     497 ns
fabric idle cycles in the window            57         67         0
==========================================  =========  =========  =========

The round trip is about 50 ns over the plan's 448 ns, and the excess is
the wait behind other reads (about 100 ns on top of the 128 ns latency).
That wait is not a loss while the fabric is busy.
Every idle cycle fell in a short burst in which all requested reads were
still inside their latency.
Two things leave slots unrequested just before such a burst:

- A split frame's part 2 is requested when the previous frame's read-out
  ends, so a slot is released no sooner than about 170 ns after its free,
  whatever its part 1 did.
- The planner plans ahead for one engine and waits at the commit until
  that engine has room. It gives up only when a port has a wholly free slot,
  so an engine whose slot has had rows 0 to 31 read (early room) can wait up
  to 90 ns for its first request while the planner waits for another engine.

Trial: early room in the port hint
----------------------------------

We counted early room in the registered port hint, so that the planner
gives up its wait and commits the early frame.
More first requests went out early (143 of 155 frames against 92 in seed
2), but the rate fell in four seeds of six.
The early part 1 requests queue in the DMA ahead of the part 2 requests
that release slots, and the fill time rose from 115 to 148 ns.
The change is not in the RTL.

==========================  =====  =====  =====  =====  =====  =====  =====
RTL                         s1     s2     s3     s4     s5     s6     mean
==========================  =====  =====  =====  =====  =====  =====  =====
``aad363a``                 99.13  99.90  99.90  99.90  99.14  99.90  99.65
``432d35e``                 99.43  99.90  99.90  99.90  99.33  99.90  99.71
``432d35e`` with the trial  99.18  99.41  99.42  99.42  99.18  99.41  99.34
==========================  =====  =====  =====  =====  =====  =====  =====

Direct partial words
--------------------

``432d35e`` writes the first and last partial words of a read at the slot's
alignment at once with their byte masks, where they waited in the
partial-word queue for a free bank before.
The tracker counts bytes when they are written, so the slot's last bytes
arrive earlier, and seeds 1 and 5 gained 0.30 and 0.19 points.
The ``intake_split`` run counts no queued partial word of an aligned beat
(21,461 aligned beats) against 1,564 before, and its shuffled mixed rate
rose from 98.13 to 98.94% (simulator, seed 1).

In the sign-off's bench run on ``432d35e`` the workload gives 99.38
(62 cycles in which the DMA had no beat ready, none held by
``fabric_in_ready``), and ``shuffled_aligned_intake_pct`` gives 99.93.
A build of that run's testbench with a monitor bound into the design (not
kept) counts 3 cycles of 4,615 in which a beat was offered and not taken in
the aligned window, with no queue overflow.
Those cycles can only come from configuration packets that wait for the
configuration FIFO, since the pipeline never stalled.

The goal of 99 is met in the six simulator seeds and in the sign-off's
run, but with a margin of 0.33 points in the worst seed, so it is not yet
reliable, and the miss stays listed.
