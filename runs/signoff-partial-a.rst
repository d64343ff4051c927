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
crossings   FAIL     1,895 paths from fab_rst_n to fab-domain flops unlisted;
                     passes after the reset mux fix below
==========  =======  ==========================================================

The crossing entries of ``signoff/fctx.toml`` came from this run. Before them
the check found 5,359 crossings in func and 3,458 in capture without an
entry. Gray pointers, release counts, FIFO words, reset pins and capture
triggers now match their schemes. What remains is one group in func::

   fail unlisted/func: 1895 crossings with no [[crossing]] entry:
        fab_rst_n (asynchronous) to u_tracker.release_gray[7] (fab_clk)

In the routed netlist the fab reset pin reaches an AO222 that synthesis built
from the reset synchronizer's test-mode bypass::

   Y = test_mode & ~fab_rst_n | ~test_mode & ~released | ~fab_rst_n & ~released

The third term is a consensus term. It changes nothing logically, but with
test_mode held at 0 it still joins the raw pin to the fab domain's reset, so
the check rightly finds the pin reaching 1,895 fab flops. The link side had
been mapped without it. The bypass muxes of ``reset_sync`` are now kit AO22
cells, which synthesis keeps as they are. On the RTL with that change,
synthesized and placed at 4 threads (link +65.5 ps, fab +72.9 ps, 98,006
instances), the crossings check passes with every crossing listed::

   FAIL  crossings    11 of 12 items passed, 108 s
         fail pending/unlisted/func: nothing fails under the pending row

The one failure was the pending row itself, which is now removed. The
routed figures of this record still come from ``d7cadd4``, before the
change.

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
