Clock tree at 692 ps: where the SRAM clock pins hang
=====================================================

These runs took the placed database of the RTL of commit ``d7cadd4``
(ENGINES = 4, 98,853 placed instances, link +46.4 ps and fab +57.9 ps at
placement) through ``make cts`` at 8 threads. Each builds one tree per
domain from its controller with SLVT buffers (BUFx4 to BUFx16f), a skew
limit of 35 ps and clock wires estimated on M5, then repairs setup and hold
in func, shift and capture at SS and FF with a hold margin of 3 ps. The
controllers already stood at the centroid of their sinks (link 0.8 um away,
fab 7.0 um), so none was moved.

First tree: SRAM clock pins taken off
-------------------------------------

We took the 38 SRAM clock pins off their root nets before the tree and hung
each on the nearest leaf afterwards, as is usual for a macro tree. Two
faults showed at once.

- Some of the nearest leaves lay behind an engine's clock gate, so a
  staging read clock would have been gated. The script now walks up from a
  leaf through buffers only and takes leaves of the ungated root alone.
- Several SRAMs shared one leaf 25 to 60 um away. The SRAM clock pin loads
  25 fF, as much as a whole leaf, and a read clock arrived 90 ps after the
  registers. Hold repair then needed 1,800 buffers at the SRAM inputs in its
  first pass and left -145 ps at ``raddr_in`` before later passes.

A dedicated BUFx12f beside each pin, fed from the input net of the nearest
ungated leaf buffer, still left the pins 50 to 90 ps late. The path to
``gen_engine[2].gen_bank[0]`` read clock shows why: the new buffer sits up
to 60 um from the net that feeds it, and that wire alone costs 50 ps.

::

    clkbuf_6_0__f__018871_/Y (BUFx12f_ASAP7_75t_SL)   214.18
    sram_clock_1719538/Y (BUFx12f_ASAP7_75t_SL)        287.56  (+73.38)
    gen_engine[2].gen_bank[0].u_stage.u_macro/rclk     310.08  (+22.52)

Second tree: SRAM clock pins left on the roots
----------------------------------------------

The tree builder clusters the SRAM clock pins with the registers around
them, without a macro tree of its own, so we left them connected. The
tree's own report gave 21 ps of skew for link_occ and 15 ps for fab_occ,
SRAM pins included.

================================  ===================  ===================
Figure at SS, func, after repair  SRAM pins taken off  SRAM pins on roots
================================  ===================  ===================
Latest SRAM clock pin, link_occ   216.5 ps (network)   below the registers
Latency spread, link_occ          105 ps               57 ps
Latency spread, fab_occ           74 ps                50 ps
Worst setup slack                 +21.7 ps             +15.9 ps
Worst hold slack (FF)             +5.5 ps              +6.3 ps
Hold buffers                      about 2,650          2,493
================================  ===================  ===================

The spreads are OpenSTA's ``report_clock_latency`` with the 5% derates,
from the earliest early arrival to the latest late one, so they hold about
25 ps of derate as well. The clock-gating checks at the engines' clock
gates, which sit 190 ps up the tree, are left out of these spreads, as they
are not skew between sinks. The flow keeps the second tree. Its routed
figures, without derates, are in the routing records.

Not run or not judged
---------------------

- Latencies here are on placement estimates. Capture mode reported no
  latency table in these runs, although its paths are timed; its figures
  come from the routed database.
