Hold margin at the routing stage and M3 capacity
================================================

Run route-0692-o (``ce6f32f``, ``make gds THREADS=12``) reran the routing,
ECO and GDS stages on the floorplan, placement and clock tree of
route-0692-n, which were made at six threads.
It is the first run at the thread count of CI and of the sign-off build.

Cause
-----

The worst hold path of route-0692-n was a scan input at FF in shift::

   Startpoint: scan_in[20] (input port clocked by link_occ)
   Endpoint: u_sched.msg_data[109]$_DFFE_PP_
   Corner: shift_fast
            0.07   slack (MET)

The routing stage repairs hold for the last time, on global route
estimates, with a margin of 3 ps.
The extracted wires took about 3 ps from this path, which left nothing for
sign-off.

The one track of overflow after repair on route-0692-n was not at the
notch.
The congestion report of its second global route names one vertical M3
gcell at the south end of the east lower staging SRAM's pin edge::

   violation type: Vertical congestion
   comment: capacity:14 usage:13 congestion:1
   bbox = (119.7000, 25.0800) - (120.2700, 25.6500) on Layer -

That gcell lies just below ``gen_engine[3].gen_bank[3]`` (pin edge at
x = 119.78 um), and its nets are that SRAM's read and write data, which
turn there to the engine logic below the row.
The FC-1 pin gap at the notch therefore stayed at 2.5 um.

Fix
---

``ce6f32f`` raises the routing stage's hold margin from 3 to 10 ps and cuts
M3 by 0.05 in place of 0.10 for global routing.

Results
-------

The hold repair inserted 1,722 buffers at 491 endpoints
(``ROUTE repaired shift_fast hold link_occ worst slack 9.5 ps``), but the
scan input path above kept its buffers, since its estimate was already over
the margin, and again lost about 8 ps to extraction::

   Startpoint: scan_in[20] (input port clocked by link_occ)
   Endpoint: u_sched.msg_data[109]$_DFFE_PP_
   Corner: shift_fast
            1.72   slack (MET)

The launch side of that path is the input delay, counted from the clock pin
of ``gen_engine[2].u_engine.done_valid``, so no reconvergence credit applies
and the two leaves' difference (144.7 against 168.2 ps) is taken whole.
A wider margin alone does not cover it.

The first global route had no overflow, the one after repair kept one track
on M2, now in the engine logic below the lower row::

   Total          5469179       1523833           27.86%             1 /  0 /  1
   violation type: Horizontal congestion
   bbox = (108.8700, 14.8200) - (109.4400, 15.3900) on Layer -

So the overflow after repair moves with each change and stays at one track.

The detailed router left 77 violations after the routing stage, and none of
the three ECO calls removed one.
56 of them lie in three places:

==========================  =====  ===========================================
Place (um)                  Count  Layers
==========================  =====  ===========================================
x 65, y 62 (between rows)   21     M6, V6, M4, M3 (7 shorts)
x 97, y 68 (pin edge foot)  20     M4, M2, V4 (end-of-line, keep-out)
x 120, y 14 (below row)     15     M4, M6, V4, V6, M7
==========================  =====  ===========================================

The other 21 are 7 M1 corner spacing markers at dense gates, 4 M2 shorts
at x 109.5, y 18.7, two groups of 3 M2 end-of-line markers (x 125.9, y 111.6
and x 141.7, y 60.3), two single M2 shorts, one V5 cut spacing marker and
one M7 short at the notch corner (201.3, 89.0).
The picture ``runs/route-0692-o-markers.png`` shows the markers from x 55 to
130 um and y 5 to 75 um as dark squares.
We have not separated the effect of the M3 cut from that of the thread
count, since only one run was made.

=============================  ==============  ==============
Figure                         route-0692-n    route-0692-o
=============================  ==============  ==============
threads, routing and ECO       6               12
overflow after repair          1 track (M3)    1 track (M2)
router violations, ECO         26              77
setup, func, SS                +36.2 / +58.8   +26.8 / +36.6
setup, shift, SS               +131.0          +148.5
hold, func, SS                 +23.5           +28.5
hold, func and capture, FF     +8.2            +8.4
hold, shift, FF                +0.1 / +8.2     +1.7 / +8.1
SLVT                           7.4%            7.4%
instances                      102,641         102,898
cell area                      -               21,324 um2
=============================  ==============  ==============

Setup and hold are link / fab where two figures stand, or the worst of both,
in ps, and all are the flow's own on extracted wires with the 5% derates of
the constraints.
Capture has the figures of func at both corners.
Sink latency in func at SS without derates is 245.2 ps on link_occ
(skew 36.2 ps) and 260.5 ps on fab_occ (skew 31.6 ps).

The floorplan check passed on the floorplan, the placed design and the
routed design (``make check-floorplan check-floorplan-routed``, 0 failures
at each).
IR, DRC, LVS and the sign-off timing were not run on this layout.
