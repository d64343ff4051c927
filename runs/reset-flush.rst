Fab reset during a prefetch flush
=================================

Seeds 7, 19 and 21 of the bench run ``reset_fab`` fail in the simulator here
on the RTL of ``cf79709``, the RTL of the signed-off layout route-0692-ac.
Seed 7 reports::

   BENCH FAIL at 12860.058 ns: port 3 exchange 71 frame 1: 8 words, expected 204
   BENCH FAIL at 12860.058 ns: port 3 exchange 71 frame 1 word 3 of 204: 0xe89390b100080000 ctrl 00, expected 0x1f3d15e600080000 ctrl 00

Seeds 1 to 6 pass, and so does the sign-off's own simulator build with its
default seed, so no sign-off run has shown the fault.

Cause
-----

Engine 3 took the descriptor of exchange 75, frame 0, at slot offset 2, so
its prefetch sent the read of word 0 ahead of the frame.
A fab reset then reached the link side, and the engine's abort rose before
the SOF, so the prefetch flushed in the cycle in which that word arrived.
The flush set the issue and arrival pointers back, but the take of the
arriving word, which did not look at the flush, moved the take pointer on.
The pointers were left at issue 2, arrival 2 and take 3, which reads as
three valid entries.

Exchange 71 had nothing in flight at the reset, so it kept running, as the
interface specifies.
Its frame 1 was committed, fetched and released with correct fields, and
engine 3 then sent the three stale entries first, one of which carried an
old last-word mark: 8 words from SOF to EOFn with wrong payload, and an
``EXCHANGE_DONE`` after them.
The reference model expected 204 words and was right.
A monitor that flags a flush and a take in the same cycle fires once in each
failing seed and in no passing one.

Fix
---

The prefetch takes nothing in a flush cycle (``6fdb7f5``, and ``dc72d3c``
on the four-entry RTL).
Entries that are not taken are dropped by the flush in any case, so the
pointers stay equal.
In the simulator, seeds 1 to 31 of ``reset_fab`` pass with the change (7, 19
and 21 failed before it), and seed 1 of every other bench run passes.

Directed case
-------------

The bench case ``prefetch_reset``, now in the sign-off's bench, places a fab
reset in each link cycle from 12 cycles before a frame's SOF to one past it,
the SOF being measured from the frame's last completion beat on the fabric link
(25 to 27 cycles), at slot offsets 0, 2, 5 and 7, and checks the port's next
exchange after each.
It reads only ports, so the cycle in which the abort reaches the engine is not
measured.
An earlier form of the case read the engine's load and abort to show that the
abort met each cycle from the load to the SOF.
On a scratch copy of the RTL without the fix, the port-only form fails in the
simulator at offsets 2, 5 and 7, each at one reset position of its sweep, and
offset 0 passes (seed 1):

.. code-block:: text

   BENCH FAIL at 28724.158 ns: port 3 exchange 47 frame 0: 8 words, expected 261
   BENCH FAIL at 28724.158 ns: port 3 exchange 47 frame 0 word 3 of 261: 0x46c310ce00000000 ctrl 00, expected 0x7e8560a100000000 ctrl 00

The earlier form failed in the same way where the abort came three cycles after
the load.
With the fix the case passes in the simulator at seeds 1 to 3, joined to the
run ``reset_link``.

Not checked
-----------

The RTL without the fix was not built for the sign-off's simulator, so the
failing case is shown in the simulator only.

Its first layout with four entries, route-0692-ah, missed hold in shift at
FF (run record *Eleventh whole sign-off run, route-0692-ah*).
With the ECO stage's hold repair the fix is in the layout of record,
route-0692-ai (run record *Twelfth whole sign-off run, route-0692-ai*).
