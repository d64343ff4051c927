Third whole sign-off run and the supply via stacks
==================================================

This run held route-0692-j (commit ``149cf34``, six rows of cuts in each M5
to M8 supply stack) to the whole sign-off with
``signoff run signoff/fctx.toml -D stage=<route-0692-j> --record -j 4``.
It took 95 minutes and gave ``SIGNOFF FAIL``, and it wrote
``runs/signoff.csv`` (written by ``--record``, not by hand).

===========  =======  ========================================================
Check        Verdict  Figures and the report's lines
===========  =======  ========================================================
slack        PASS     57 of 57; setup +48.3 ps at SS, hold +6.5 ps at FF
power        PASS     254.3 mW at the workload
ir           FAIL     ``drop/VDD: 3.1696 % (at most 3), 22.2 mV at
                      gen_engine[3].gen_bank[0].u_stage.u_macro``
drc          FAIL     6 markers in 3 rules (M4.S.2, V0.M1.AUX.3,
                      V5.S.1-2-3), all at router markers; no M6.W.2 and no
                      V7.M7.EN.1 on the 76 windows
lvs          FAIL     ``13 shorts: _056442_ to net18664, net1846 to net9966``
                      and 11 more, at the router's shorts
routing      OPEN     router markers (listed)
goals        OPEN     intake rate 97.83 (listed)
all others   PASS     lock, design, bench, coverage, mutants, size,
                      structure, equiv, rtl, crossings, gatesim, placement,
                      macros, grid, parasitics, electrical, corners, clocks,
                      sdc, constrained, exceptions
===========  =======  ========================================================

Six rows of cuts cleared the M6 width and V7 enclosure rules but raised the
VDD drop from 2.22% to 3.17%, at a staging SRAM.
Route-0692-k (``f14198a``) gives each stack eight rows, whose M6 pad is
(8 - 1) x 78 + 54 = 600 nm against the 640 nm limit.
``signoff run --only ir`` on route-0692-k gave 2.96% (20.7 mV) and passed.
Its DRC, LVS and routing checks have not run, so the whole sign-off of
route-0692-k is the next run.

The drop counts the fake SRAMs' own Liberty power, about 129 mW of the
198 mW of macro power, on top of the specification's 3, 4 and 2.5 mW per
SRAM, since the sign-off adds those figures to each macro.
On the specification's figures alone the drop would be lower.

==================  =============  =============  =============
Figure              route-0692-i   route-0692-j   route-0692-k
==================  =============  =============  =============
rows of cuts        whole strap    6              8
IR drop, VDD        2.22%          3.17%          2.96%
M6.W.2, V7.M7.EN.1  269, 69        0, 0           not run
router violations   48             101            87
setup, func, SS     +58.4 / +61.4  +43.7 / +64.8  +60.6 / +61.4
hold, worst at FF   +7.7 ps        +2.5 ps        +5.9 ps
==================  =============  =============  =============

IR drop is the sign-off's, the rest the flow's own figures.
