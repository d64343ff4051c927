Eleventh whole sign-off run, route-0692-ah
==========================================

Route-0692-ah keeps the four-entry configuration FIFO and adds the prefetch
fix (``dc72d3c``, run record *Fab reset during a prefetch flush*), the
testbench's correction for frames cut by EOFa (``c4a4805``) and the slew
repair after hold padding (``f4cbc02``).
A clean clone of ``c4a4805`` ran ``make signoff``, and the same flow was run
beside it at twelve threads, with a final DEF equal byte for byte.

==========================  ==============  ==============
Figure                      route-0692-ac   route-0692-ah
==========================  ==============  ==============
synthesized cells           91,524          92,115
starting utilization        64.4%           64.5%
instances, no fill          108,829         108,382
SLVT share                  5.7%            9.7%
overflow after repair       0               0
router violations           0               0
setup at SS, reports        +55.8 ps        +45.3 ps
hold at FF, reports         +6.4 ps         -3.9 ps (shift)
hold at TT, reports         +10.2 ps        -1.2 ps (shift)
hold at SS, reports         +20.4 ps        +3.8 ps (shift)
==========================  ==============  ==============

Hold in func and capture is met (+7.4 ps at FF).
In shift the worst path runs from ``scan_in[4]`` through its input buffer
and a hold buffer to the SI pin of the first flop of chain 4
(``u_intake.gen_engine[3].u_queue.entry_data[248]``)::

   TIMING shift FF hold clock fab_occ -3.9 scan_in[4] u_intake.gen_engine[3].u_queue.entry_data[248]$_DFFE_PP_/SI

The scan input's budget counts from the mean arrival of the fab tree, and
that flop's clock arrives 27 ps after the clock pin that stands for the mean.
The routing stage pads hold on global-route estimates with a margin of
3 ps, and gave the fab tree's worst shift path +7.5 ps at FF there, against
-5.0 ps in the flow's own figure on extracted wires.
No stage repaired hold on the routed database.
The ECO stage now repairs hold on extracted wires and routes the new
buffers incrementally (``8c78178``).
On this database it added 54 buffers, the router's report after it held no
violation, and hold in shift at FF rose to +7.4 ps with setup unchanged.
That layout is route-0692-ai.
The run on route-0692-ah was stopped after about 20 minutes, with
placement, size, structure, grid, design and LVS passed.
