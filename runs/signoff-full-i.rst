Ninth whole sign-off run, route-0692-af
=======================================

Route-0692-af is the layout of the eight-entry configuration FIFO
(``cebd5f6``) with the routing stage's slew repair after hold padding
(``5e96502``), run record *Configuration FIFO depth*.
A clean clone of commit ``3b9a02f`` ran ``make signoff``.
Its flow built a final DEF equal byte for byte to that of route-0692-af,
and ``signoff run signoff/fctx.toml --record -j 4`` followed.
The run was stopped after about 95 minutes, with 20 checks finished, once
the bench and the gate-level simulation had failed, so it gave no verdict and
wrote no ``runs/signoff.csv``.
The project's own checks did not run.

===========  =======  ========================================================
Check        Verdict  Figures and the report's lines
===========  =======  ========================================================
bench        FAIL     16 of 17; ``fail run/test=reset_fab: BENCH FAIL at
                      34767.722 ns: port 1: frame with unknown OX_ID 0xbc95``
gatesim      FAIL     22 of 24; the same failure of ``reset_fab`` on the
                      synthesized and on the final netlist
coverage     ERROR    1 of 2; stops at the failing ``reset_fab`` run
mutants      ERROR    0 of 1; ``with no mutant on, run test=reset_fab of
                      fctx_tb does not pass``
slack        PASS     57 of 57
electrical   PASS     19 of 19; worst slew 0.266 ns at rebuffer18477/A in
                      the partial run on the same layout
ir           PASS     VDD 2.01%, VSS 1.81% in the partial run on the same
                      layout
routing      PASS     5 of 5
lvs          PASS     7 of 7
drc          PASS     3 of 3; 76 of 378 windows, 47,410 markers in 16 rules
                      that stock blocks break too, not judged
others       PASS     placement, size, structure, grid, design, equiv,
                      crossings, rtl, power, parasitics, corners, macros
===========  =======  ========================================================

The checks not reached were clocks, sdc, constrained, exceptions, goals and
record.
The partial run ``signoff run --only electrical,slack,ir`` on the same
layout, made before this one, gave setup +61.2 ps and hold +5.7 ps over all
modes and corners.

The failure is in the testbench.
In the trial "fab reset random" engine 1 sent SOF, one header word and EOFa
for exchange 203, frame 1, as the specification requires of a frame cut by a
fab reset.
The testbench took an aborted frame only when it had two words, and read this
frame's OX_ID from its EOFa word (bytes BC 95).
The simulator here had passed seeds 1 to 7 of ``reset_fab`` on the same
RTL, since its random trials did not cut a frame after its first header word.
The testbench now checks a frame of three words ended by EOFa as an aborted
frame (``a342aef``), and the run record *Fab reset during a prefetch flush*
gives the RTL fault that the same investigation found.
