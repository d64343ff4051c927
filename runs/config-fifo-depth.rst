Configuration FIFO depth
========================

The sign-off's bench run ``intake_split`` gave
``shuffled_aligned_intake_pct`` 99.95 on the RTL of ``cf79709``
(signoff-full-h), against one completion a cycle for fully shuffled reads at
the slot's alignment.
We ran the same bench run in the simulator over seeds 1 to 30 on that RTL.
Thirteen seeds gave less than 100, and seed 26 failed the run's own check
at 99.85% (the check fails under 99.9%).

Cause
-----

A monitor added to a scratch copy of the testbench (not kept) printed the
intake's state in every cycle in which a completion was offered and not
taken.
In every such cycle of the aligned window the head of the skid buffer was a
register write that waited for the configuration FIFO, which was full, and
the registered ready had fallen behind it.
The link side's sequencers were waiting for the context memory's grant at
the same time.

The bench starts an exchange with five register writes (context words 0 to
3 and the start), and it can start one on every port in the same cycle.
The link side executes a context write in three link cycles at best (2.1
ns), and later when the scheduler holds the context memory.
The writer sees an entry free only after the read pointer has crossed back
through two synchronizer flops, and each acknowledge of a final message also
takes the write port for a cycle.
With four entries the FIFO filled during these starts, and each completion
behind a waiting write was held for one to three cycles.

Attempts
--------

Three changes were tried, each in the simulator over the same seeds of the
bench run ``intake_split`` and, where noted, the workload run.

=================================  ========  =======  ======  =======  ===========
RTL                                seeds     lowest   failed  mixed    starting
                                   under     aligned  runs    (mean)   utilization
                                   100%
=================================  ========  =======  ======  =======  ===========
4 entries (``cf79709``)            13 of 30  99.85    1       97.48    64.4%
16 entries                         0 of 30   100.00   0       97.67    66.2%
8 entries, faster link side        0 of 28   100.00   0       97.54    -
8 entries                          1 of 30   99.97    0       97.90    64.9%
=================================  ========  =======  ======  =======  ===========

*16 entries.*
No completion was held in any seed, and the monitor counted at most 3 to 6
entries held in the aligned window (seeds 1 to 12).
Synthesis gave 94,949 cells with 19,421 registers, against 91,524 and
18,325, and the floorplan check failed its utilization item at 66.2% of the
notched core (21,551 of 32,536 um2) against the specification's 63% and
the check's two points.
The layouts route-0692-ad and -ae were routed from it (below), and a whole
sign-off run from a clean clone was stopped after about 20 minutes, its
first checks passed, once the utilization miss was seen.
The change was not kept.

*8 entries with a faster link side.*
The configuration sequencer took the next entry as it handed a write to the
scheduler, and the scheduler's configuration access went to the context
memory in the cycle after it took the request, checking the exchange's
state as it took it.
A context write then took two link cycles.
The FIFO never filled, and no completion was held in 28 seeds, but the
workload run moved, with the fabric's rate at 98.85% in seed 1, under the
goal of 99:

=================================  =====  =====  =====  =====  =====  =====  =====  =====
workload, seed                     1      2      3      4      5      6      7      8
=================================  =====  =====  =====  =====  =====  =====  =====  =====
4 entries                          99.43  99.90  99.90  99.90  99.33  99.90  99.90  99.33
8 entries                          99.43  99.99  99.99  99.99  99.33  99.99  99.99  99.33
8 entries, faster link side        98.85  99.99  99.99  99.99  99.43  99.99  99.99  99.15
16 entries                         99.43  99.99  99.99  99.99  99.33  99.99  99.99  99.33
=================================  =====  =====  =====  =====  =====  =====  =====  =====

We did not find why the earlier exchange starts cost seed 1 the 0.58
points, and the change was not kept.

*8 entries.*
This is the RTL of ``cebd5f6``.
Synthesis gives 91,791 cells with 18,693 registers (area 19,517 um2), and
the starting utilization is 64.9%, inside the check's two points.
In seed 7 one completion was still held, at 99.97%, while the link side
waited for the context memory's grant and an acknowledge took the write
port, so the FIFO filled at eight entries too.
The workload run gives the same figures as with four entries in the seeds
that had idle cycles.
Its layout is route-0692-af (below).
The whole sign-off run on it failed the bench's ``reset_fab`` run in the
sign-off's own simulator build, although seeds 1 to 7 of that run had passed
in the simulator here.
The fault was the testbench's (run record *Ninth whole sign-off run,
route-0692-af*), and the same investigation found a fault of the RTL's
prefetch under a fab reset, present with four entries too (run record *Fab
reset during a prefetch flush*).
The whole run on the eight-entry FIFO with both fixes (route-0692-ag,
``a342aef``) was stopped when its starting utilization reached 65.1% (run
record *Tenth whole sign-off run, route-0692-ag*), so the RTL stays at four
entries.

Slew behind hold padding
------------------------

Route-0692-ad, the first layout of the 16-entry netlist, routed with no
violation and met setup by 39.3 ps at SS on extracted wires, but the ECO
stage's slew report named seven hold buffers (HB1xp67) at 395 to 660 ps
against the kit's 320 ps.
Their SLVT twins still gave 340 to 569 ps.
Each sat at the driver end of a 112 to 159 um net from the intake's write
logic to a staging SRAM's ``wdata_in`` pin.
The routing stage pads 1,642 endpoints that meet hold narrowly with 1,330
buffers after its slew repair, on the global-route estimates, and nothing
repaired slews after the padding.
The routing stage now repairs slews again after the hold repair
(``5e96502``, in the current flow as ``f4cbc02``).
Route-0692-ae, the same netlist with that repair, read no pin within 5% of
its limit, with setup +38.0 ps at SS and hold +6.0 ps at FF.
Its final global route left 2 tracks over the adjusted capacity on two
gcell edges, at the north edge over the low tag SRAM (M2) and at the pin
edge of engine 2's fourth staging SRAM (M3), both with free tracks, and the
router left no violation.

Route-0692-af
-------------

Route-0692-af is the layout of the eight-entry RTL (``cebd5f6``), with the
slew repair after hold padding (``5e96502``).
The FIFO depth is not in the current RTL, and the slew repair after hold
padding is in the current flow.

==========================  ==============  ==============  ==============
Figure                      route-0692-ac   route-0692-ae   route-0692-af
==========================  ==============  ==============  ==============
configuration FIFO          4 entries       16 entries      8 entries
synthesized cells           91,502          94,949          91,791
starting utilization        64.4%           66.2%           64.9%
instances, no fill          108,829         110,980         108,544
SLVT share                  5.7%            9.4%            15.0%
overflow after repair       0               2 tracks        1 track
router violations           0               0               0
setup at SS (flow)          +47.2 ps        +38.0 ps        +47.1 ps
hold at FF (flow)           +5.1 ps         +6.0 ps         +2.9 ps
slew, worst pin (flow)      under 95%       under 95%       307.9 ps
==========================  ==============  ==============  ==============

The overflow of route-0692-af is one track over the adjusted capacity on one
gcell edge, with free tracks, and the router left no violation.
The pin named in the slew row is the input of a repeater whose driver the
ECO stage had already given its SLVT twin.
On the same layout ``signoff run --only electrical,slack,ir`` read it at
0.266 ns, gave setup +61.2 ps and hold +5.7 ps over all modes and corners,
and IR drops of 2.01% on VDD and 1.81% on VSS, all passed.

Not checked
-----------

The seeds cover the bench's traffic, which starts at most one exchange per
port in a cycle.
A longer run of register writes still holds the beats behind it, as the
interface states.
The threshold of the bench's own check stays at 99.9%.
