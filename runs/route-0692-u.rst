Route-0692-u to -x and -aa: M1 corner markers, staging straps, cell trials
==========================================================================

Four runs took the flow of route-0692-s (``runs/route-0692-s.rst``) to GDS
at twelve threads on the RTL of ``cf79709``, each with one or two changes
after the one before:

============  ===============================================  ==========
Run           Change                                           Commit
============  ===============================================  ==========
route-0692-u  hold repair leaves out HB4xp67                   ``7baa352``
route-0692-v  and the staging SRAMs' M5 straps are 216 nm      ``2548997``
              wide, not 120 nm; its ECO stage then ran again
              with cell trials                                 ``599eaca``
route-0692-w  and synthesis leaves out AOI221x1                trial
route-0692-x  route-0692-v with a staging halo of 0.5 um on    trial
              the rows' north and south sides
============  ===============================================  ==========

Route-0692-v is the layout of the whole sign-off run that followed
(``runs/signoff-full-f.rst``).

Causes
------

*M1 corner spacing at two cells.* On route-0692-s four of the five M1
corner-spacing markers sat at the same corner of the A pin of an
HB4xp67 hold buffer (x 1.40, y 4.86; x 1.62, y 124.2; x 14.80, y 43.47;
x 111.89, y 65.61), the top right corner of the pin's lower arm, which this
cell draws at 81 to 99 nm where HB1xp67 to HB3xp67 draw it at 63 to 81 nm.
The design held 180 HB4xp67 cells.
The fifth marker sat on the B2 pin of an AOI221x1, which draws B2 as a bar
with a lower arm that ends in such a corner, where AOI221xp5 draws every
input as one straight bar.

*Staging SRAM straps.* The sign-off's worst static drop on VDD, 20.7 mV on
route-0692-s, was at the lower staging SRAMs. Their supply reaches the M8
mesh through the staging grid's M5 straps alone. The floorplan estimate
(``make ir``) on the same grid put the worst drop of both rails at the
staging SRAMs too (11.9 mV on VDD, 13.5 mV on VSS). At 216 nm it gave
7.7 and 7.9 mV, with the context SRAMs now worst on VDD. At 312 nm it
gained nothing more on VDD, and twice as many 120 nm straps (1.08 um
pitch) gave 8.1 and 7.8 mV.

*ECO trials.* The rerouting trials of the ECO stage take the wires off
every net within a margin of each marker. A marker at a single cell's pin
may not move while that cell stays where it is.

Fixes
-----

* Hold repair leaves out HB4xp67 (``flow/setup.tcl``).
* The staging grid's M5 straps are 216 nm wide at the same 2.16 um pitch
  (``flow/power.tcl``).
* The ECO stage, after its rerouting trials, takes each cell under a marker
  that is left: it mirrors the cell in its site, takes the wires off its own
  signal nets and routes them again, and if that leaves no fewer
  violations, takes it back and tries each other drive of the cell's
  function that repair may use. A rerouting trial no longer takes the pin
  nets of an SRAM under a marker (``flow/eco.tcl``).

Results
-------

Route-0692-u::

   ECO trial 1 rerouted 867 nets within 0.5 um, 23 to 23 violations, taken back
   ECO trial 2 rerouted 1131 nets within 1.0 um, 23 to 15 violations, kept
   ECO trial 5 rerouted 1111 nets within 2.0 um, 15 to 6 violations, kept
   ECO router violations 6 in the router's report

Its six were four M1 corner markers, three of them on the B2 pin's lower
arm of three of the 42 AOI221x1 cells (x 185.07, y 129.50; x 189.71,
y 116.20; x 190.39, y 121.06) and one on a NOR2xp67 (x 78.80, y 106.44),
and two shorts below the lower staging row (M2 at x 98.9, y 20.4; M6 at
x 99.0, y 21.3).
Global routing had no overflow at first and one track on M2 after repair,
in the top gcell row above the northwest tag SRAM (x 43.9 to 44.5,
y 134.0 to 135.0).

Route-0692-v routed to 18 violations, nine of them M1 corner markers, all
nine on AOI221x1 cells. Global routing had no overflow before or after
repair. The rerouting trials went from 18 to 3, the three left being M1
corner markers on AOI221x1 cells, and the cell trials of ``599eaca`` on the
same routed database took them away::

   ECO trial 6 rerouted 207 nets within 0.5 um, 5 to 3 violations, kept
   ECO cell trial 1 mirrored _131865_ (R180, AOI221x1_ASAP7_75t_L) and rerouted its 5 nets, 3 to 2 violations, kept
   ECO cell trial 2 mirrored _113462_ (MY, AOI221x1_ASAP7_75t_L) and rerouted its 6 nets, 2 to 1 violations, kept
   ECO cell trial 3 mirrored _113420_ (MY, AOI221x1_ASAP7_75t_L) and rerouted its 6 nets, 1 to 0 violations, kept
   ECO router violations 0 in the router's report

(The orientation in these lines is the one after mirroring; ``599eaca``
words the line as "mirrored NAME (CELL) to ORIENTATION".)

``signoff run signoff/fctx.toml --only ir`` on route-0692-v before its cell
trials gave::

   ir_drop_pct 2.8956, ir_drop_mv 20.269

The worst VDD drop is 14.1 mV (2.01%), still at the lower staging SRAMs,
against 20.7 mV on route-0692-s. VSS is now the worse rail at 20.3 mV
(2.90%), against 19.4 mV on route-0692-s, at a large clock buffer
(``clkbuf_4_9__f__019683_``, x 49.9, y 61.56) in the gap between the
staging rows.

Route-0692-w left out AOI221x1 in synthesis too (2,267 AOI221xp5 cells and
none of AOI221x1). It routed to 27 violations and no M1 corner marker at
all, but 25 of the 27 gathered at the pin edges of the unmirrored staging
SRAMs: at the south ends of the upper row's second and third pin channels
(x 96.8 to 98.2, y 68.0 to 77.6; x 123.2 to 125.5, y 67.2 to 75.6) and in
the lower row (x 93.1, y 44.3); the other two were at x 133.7, y 65.0, between the
rows. The routing stage of route-0692-u had a short at each of the same two
upper pin edges (M6 at x 96.8, y 76.9; M5 at x 123.6, y 74.2). Every rerouting and cell trial of route-0692-w ended with
2,034 to 7,166 violations, the router naming 12 to 33 pins walled in by
wires that it kept (cells just north of the upper row and east of the
staging band), and each was taken back. Its ECO stage first ran with a
margin of 0 um ahead of the others, whose trial took all the pin nets of
the SRAMs under the markers (482 nets); with SRAMs left out it took 35
nets and still ended with 3,620. It was not kept; AOI221x1 stays
in synthesis and the cell trials mirror it where it draws a marker.

.. image:: route-0692-w-markers.png
   :width: 480

The picture (``flow/picture.tcl`` with the routing stage's report of
route-0692-w as markers, x 80 to 140, y 15 to 85) shows the markers as
small dark squares at the west edges of the unmirrored staging SRAMs.

================================  ==============  ==============  ==============  ==============
Figure                            route-0692-s    route-0692-u    route-0692-v    route-0692-w
================================  ==============  ==============  ==============  ==============
overflow, first / after repair    0 / 0           0 / 1           0 / 0           0 / 1
router violations, routing        26              23              18              27
router violations, ECO stage      9               6               0               27
setup, func at SS, link / fab     +27.4 / +42.5   +57.0 / +45.0   +46.8 / +44.6   +40.1 / +60.3
hold, FF, worst of all modes      +6.5 ps         +6.3 ps         +7.5 ps         +5.7 ps
placed instances                  108,580         108,549         108,130         108,777
SLVT share                        8.3%            6.1%            4.7%            3.5%
IR drop, VDD / VSS (sign-off)     20.7 / 19.4 mV  -               14.1 / 20.3 mV  -
================================  ==============  ==============  ==============  ==============

Slack is the flow's own on extracted wires with the constraints' 5%
derates.
The figures of route-0692-v are those after its cell trials; the cell
trials changed only the wiring of 17 nets and the orientation of three
cells.

Route-0692-x
------------

On route-0692-v the worse rail is VSS, at a clock buffer in the gap between
the staging rows. There the core grid's M5 straps are stopped by the
staging grid's 2 um halo at y 62.08 and 67.43, so they reach the VSS M8
strap at y 67.08 to 68.68 only over 0.35 um, with 4 or 5 cuts, and the gap's
cells draw their VSS current along up to 5.4 um of 120 nm M5 to that stack.
With the staging halo cut to 0.5 um on the rows' north and south sides, the
same strap runs from y 60.85 to 68.68 and crosses that M8 strap in full.
The supply grid of route-0692-v's routed database was built again with that
halo alone (signal wires unchanged, outside the flow), and
``signoff run signoff/fctx.toml --only ir`` on it gave::

   ir_drop_pct 2.0131, ir_drop_mv 14.092

that is VSS from 20.3 to 12.7 mV (at the upper staging SRAMs now) and VDD
unchanged at 14.1 mV. Moving the VSS M8 straps into the gap instead put
them over VDD M6 straps, whose via stacks the grid generator then left out,
and it reported parts of both nets cut off.

Route-0692-x ran the flow of ``599eaca`` with that halo from the
floorplan. Global routing had no overflow after repair, but the routing
stage left 17 violations, and the ECO stage 11 by its count::

   ECO trial 2 rerouted 1041 nets within 1.0 um, 17 to 13 violations, kept
   ECO cell trial 3 mirrored _138089_ (AOI221x1_ASAP7_75t_L) to MY and rerouted its 5 nets, 13 to 12 violations, kept
   ECO cell trial 9 mirrored _128718_ (AOI322xp5_ASAP7_75t_L) to R180 and rerouted its 7 nets, 12 to 11 violations, kept
   ECO router violations 11 in the router's report

Its report held 23: the ECO stage's reader missed twelve M1 opens, whose
boxes the router writes with spaces inside the brackets. The reader now
takes both forms and stops the stage when it reads fewer boxes than
violations; on the report of route-0692-x it reads 23, and with one box
spoilt it stops with "ECO read 22 boxes for 23 violations".
Of the eleven others, five lay in the gap between the staging rows and over
the unmirrored upper SRAM whose pin edge is at x 70.1 (x 69.9 to 94.6,
y 67.6 to 77.1), three below the lower row (x 64.4 to 65.9, y 20.8 to
23.6), and three were M1 corner markers on AOI221x1 cells that the cell
trials could not clear; whether the longer straps caused the first five
was not traced. Route-0692-x was not kept, and the halo
stays at 2 um.

Open
----

* The unmirrored staging SRAMs' first M5 strap lies 0.19 um from their pin
  edge, the mirrored ones' last strap 0.39 um from theirs, since the
  straps keep one pitch over the whole band. An offset of 0.396 um gives
  0.29 um at both edges, with the same estimate; it has not been routed.
* VSS at 2.90% is fed in the gap between the staging rows only through the
  ends of the core grid's M5 straps. Two more grids were built on
  route-0692-v's routed database in the same way and judged by
  ``signoff run --only ir``: a 0.8 um halo on the rows' south sides alone,
  which lets the gap's straps cross the VSS M8 strap at y 67.08 in full,
  gave VSS 20.2 mV (no gain), while a 0.5 um halo on the rows' north sides
  alone, which lets them run down to y 60.85, gave 12.7 mV (1.81%), the same
  as route-0692-x. So the gap's cells are fed better from below. That
  halo alone was routed as route-0692-aa from ``ecd9dae``: no overflow, 10
  violations at the routing stage and 6 after the ECO stage, all six M1
  corner markers on AOI221x1 cells that neither mirroring nor AOI221xp5
  cleared (setup +48.4 / +66.5 ps, hold +6.5 ps at FF, SLVT 5.7%). It was
  not kept.
