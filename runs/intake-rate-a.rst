Intake rate of the workload run
===============================

The workload run gives ``FIGURE intake_rate_pct 97.83`` against the goal of
99, with 128 ns of read latency (bench of ``fcadbc2``, seed 1).
We traced where the idle fabric cycles come from and tried a fix on a
branch of ``f4d1520``. The fix is not in the RTL, for the reason below.

Cause
-----

In the steady window of 19,730 fab cycles the fabric link was idle in 421
(2.1%).
In every one of them the DMA still had reads waiting out their latency, so
no idle cycle came from a missing request, and ``fabric_in_ready`` held a
beat back in only 7 cycles.
In 319 of the 421 idle cycles all eight slots were taken.
The round trip of a slot, over 310 slots:

==============================================================  ==========
Step                                                            Mean
==============================================================  ==========
slot free to ``FRAME_REQUEST`` on fabric_out                    11.4 ns
read latency and wait behind other reads                        182 ns
fill, two reads interleaved, to release                         117 ns
wait for the engine                                             19 ns
read-out (231 words on average, the last frame of each          166 ns
exchange is short)
total                                                           495 ns
==============================================================  ==========

Eight slots at 495 ns carry barely more than the fabric's rate, so the
fabric runs dry whenever several short frames are in flight together.
The earlier suspicion, frames requested late when two slots free close
together, is real (half the freed slots waited 12 to 17 ns for the planner),
but a planner that cut the mean wait from 7.5 to 2.7 ns moved the figure
from 97.67 to 97.49 over six seeds, within the seeds' spread.
The figure follows the latency: 97.9 at 120 ns, 98.4 to 98.6 at 100 ns and
99.2 to 99.3 at 90 ns.
A fifth engine changes nothing, since the rule of one engine per port
leaves it idle.

Trial fix
---------

The scheduler requested a slot again when its frame had 64 words left to
read, and the slot's read-out count crossed to the fab side as a further
Gray pointer, so that the intake held a beat for a slot still being read.
The workload run then gave 99.19 (completion share 96.33) and all eleven
bench runs passed, at 1,012 more synthesized cells and link and fab slack
of +50 and +56 ps at synthesis.

It was not taken into the RTL.
It breaks the plan's rule that a slot is requested only after it is read
out, which needs its own design review, and it brings a hazard that the
review would have to accept or cure: a beat for a slot still being read
out waits while that port is held not ready, and it holds up the whole
fabric input, configuration packets included, so one port's flow control
reaches the other three.
The line-rate, PI error and strip runs held the input for 50 to 529 cycles
in all.
No bench run failed with the guard removed, so the bench would also need a
run with short read latency and reversed beats.

The goal stays listed in ``signoff/pending``.
