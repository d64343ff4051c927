First sign-off checks on the routed database
============================================

These runs held the RTL of ``d7cadd4`` and the routed database of run
route-0692-b (copied aside, so that later routing trials could not change it
under the checks) to the sign-off command, one group at a time with
``signoff run signoff/fctx.toml --only ...``.
The whole run was not made, so timing, layout, decks, power and IR have no
sign-off verdict yet.

Results
-------

==========  =======  ==========================================================
Check       Verdict  Figures and notes
==========  =======  ==========================================================
design      PASS     14 of 14 items
bench       PASS     11 runs, each BENCH PASS; intake rate 97.83% (bench of fcadbc2)
coverage    PASS     lines 98.9%, branches 97.7% (bars 90)
mutants     PASS     26 of 30 caught in the draw over all modules (bar 26),
                     19 of 20 in control logic (bar 14)
size        PASS     87,265 synthesized cells (ceiling 1.5 x 156,000)
structure   PASS     no latch, loop, constant output, unread input or bad net
equiv       PASS     routed netlist against the synthesized one, scan_en at 0
rtl         PASS     routed netlist against the RTL; 223 of 55,712 compare
                     points (the framers' CRC registers) rest on 20,000 random
                     cycles rather than a proof
crossings   FAIL     1,895 paths from fab_rst_n to fab-domain flops unlisted
==========  =======  ==========================================================

The crossing entries of ``signoff/fctx.toml`` came from this run. Before them
the check found 5,359 crossings in func and 3,458 in capture without an
entry. Gray pointers, release counts, FIFO words, reset pins and capture
triggers now match their schemes. What remains is one group in func::

   fail unlisted/func: 1895 crossings with no [[crossing]] entry:
        fab_rst_n (asynchronous) to u_tracker.release_gray[7] (fab_clk)

In the routed netlist the fab reset pin reaches an AO222 that merges the
reset synchronizer's test-mode bypass with the crossing reset of the fab
domain. The same structure on the link side passes. We have not found why
the case analysis of test_mode does not cut this gate's pin path, and the
row stays open in ``signoff/pending``.

The project's own checks
------------------------

``make check-own`` and ``make check-own-cases`` ran on the same routed
netlist and DEF. Each check also failed on each of its bad inputs.

============================  =======  ==========================================
Check                         Verdict  Figures
============================  =======  ==========================================
controller pulses, netlist    PASS     two full-width pulses per trigger in
                                       capture, every parent pulse in func, only
                                       scan_clk in shift
four-state RTL run            PASS     no unknown control output after power-up
                                       and after each reset
scan shift, 32 chains         PASS     17,504 flops, each pattern after exactly
                                       its chain's length
clock figures, func, SS       PASS     link insertion 239.2 ps, skew 26.2 ps;
                                       fab insertion 251.2 ps, skew 17.5 ps
clock figures, func, FF       PASS     link 150.3 ps and 25.0 ps; fab 164.8 ps
                                       and 18.4 ps
SLVT share                    PASS     8.4% of cells
============================  =======  ==========================================

Capture gives the same clock figures as func. Skew and insertion are read
from each sink's arrival without derates, from the clock port, the
controller included. Figures at the SRAM clock pins rest on typical-only
views and are estimates.

Not run
-------

Timing, electrical, clocks, sdc, constrained and exceptions on the routed
database, placement, macros, grid, routing, antenna, power, IR, DRC, LVS,
gatesim, goals and faults. The router left 3,354 violations in
route-0692-b, so the routing check would fail.
