First placement at full size, 692 ps
====================================

This run took the RTL of commit ``2f75a65`` (ENGINES = 4) through synthesis,
floorplan, power grid, scan swap and stitch and timing-driven placement with
``make place`` at 4 threads, then ran ``make ir``, ``make check-floorplan``
and ``make early``. Timing is at SS with ideal clocks and placement
estimates of the wires. No clock tree, hold repair or routing was run.

Results
-------

=====================================  ==========================================
Figure                                 Value
=====================================  ==========================================
Synthesized cells                      83,958, of which 17,192 registers
Synthesized cells at ENGINES 3 and 5   70,645 and 97,394 (about 13,400 an engine)
Outline                                267.84 x 133.92 um, notch 66.96 x 44.55 um
Starting utilization                   62.2% of the notched core
Placed instances                       95,247 (2,842 taps, 22 SRAMs)
SLVT share                             5.9% of the cells without taps and macros
Worst setup slack, link_occ            +15.6 ps
Worst setup slack, fab_occ             +29.3 ps
Worst bounded path                     -55.5 ps, link_rst_n to fabric_out_valid
Scan                                   17,174 flops, 16 fabric and 16 link chains
Static IR, floorplan estimate          1.4% (VDD), 2.0% (VSS) of 0.63 V
Early sign-off                         SIGNOFF PARTIAL: lock, placement, sdc,
                                       constrained and exceptions pass
Floorplan and scan check               all items pass
=====================================  ==========================================

The picture of this run, made with ``make picture``, showed the outline with its notch, the SRAMs
with their halos and the pins. The cells are too small to show at its
resolution.

Test modes
----------

The placed database was also timed in shift and capture with the same
wire estimates. Capture matches functional mode (link_occ +15.6 ps,
fab_occ +29.3 ps) once the reset pins are held inactive, as the tester
holds them. Shift has no setup miss. Its shift paths miss hold by up to
11.9 ps under ideal clocks, which is for hold repair behind the clock tree.

The first timing of shift showed two faults of the constraints, both fixed
before this record: every scan port carried a budget on both domains, so
the crossing bound met the 4 ns budget of the other domain (-3,667 ps on
scan_out[30]), and in capture the reset pins reached the logic through the
synchronizers' test bypass (-200 ps on fabric_out_valid). Each scan port
now takes the clock of its own chain, and shift and capture hold the reset
pins by case analysis.

Failing path
------------

The only negative slack is on the bounded path from the link reset pin to
``fabric_out_valid``::

   link_rst_n (in)                        13.9
   _090435_/Y (OA222x2_ASAP7_75t_SL)      93.3
   _096993_/Y (OR2x6_ASAP7_75t_SL)       190.3
   fabric_out_valid (out)                247.5
   max_delay 692, output delay 500       192.0 required
   slack                                 -55.5

``fabric_out_valid`` is gated with the fabric domain's combined reset after
its register, and that reset reaches the reset pins through the
synchronizers and their test-mode bypass. The bound of one link period less
the 500 ps output budget leaves 192 ps for this gate chain. Registering the
gated valid, or gating it before its register, removes the path. The fix
belongs to the RTL.

Decisions
---------

Two settings were chosen by running the same netlist both ways.

The staging SRAMs draw 3 mW each from M4 supply pins. With their M5 straps
joined only to M6, the estimated drop at their pins was 4.2% (VDD) and 4.4%
(VSS), over the 3% limit, while no logic cell passed 2%. Joining the
staging straps straight to the M8 mesh cured it:

=============================  =======  =======
Staging straps joined to       VDD      VSS
=============================  =======  =======
M6 only                        26.2 mV  27.5 mV
M6 and M8                      9.1 mV   12.4 mV
=============================  =======  =======

A single setup repair sized all cells together and swapped many to SLVT.
Repairing first in the netlist's own flavours and then letting only the
still-failing paths swap flavours kept the placement targets with far fewer
SLVT cells:

=======================================  ============  ============  ======
Repair                                   link_occ      fab_occ       SLVT
=======================================  ============  ============  ======
All cells, any flavour                   +58.8 ps      +65.8 ps      15.4%
Own flavours, then flavour swaps only    +15.6 ps      +29.3 ps      5.9%
=======================================  ============  ============  ======

The second keeps room under the 25% cap for the clock tree, whose buffers
are SLVT, and for hold repair.

Not run or not judged
---------------------

- No clock tree, so skew, insertion delay and port skew are not measured,
  and slack uses ideal clocks.
- No hold analysis or repair, and no global or detailed routing, so no
  overflow or DRC figure.
- The IR estimate places the cells roughly on the floorplan and spreads the
  plan's 40 mW of logic by cell area, with the specification's SRAM power.
  It rests on typical-only SRAM views and is an estimate.
- Shift and capture were timed for slack only with placement estimates and
  ideal clocks, as above.
- The instance count has no clock tree and no hold buffers yet. At about
  13,400 synthesized cells an engine, the count compared with 78,000 is
  above it at four engines.
