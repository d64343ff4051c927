Placement at 692 ps after the reset and output fixes
====================================================

This run took the RTL of commit ``570068d`` (ENGINES = 4), exported from the
commit, through ``make place``, ``make ir``, ``make check-floorplan`` and
``make early`` at 4 threads. The flow and constraints are those of this
record's commit. Timing is at SS with ideal clocks and placement estimates
of the wires. No clock tree, hold repair or routing was run.

Since ``runs/place-0692-a.rst`` the RTL drives ``fabric_out_valid`` straight
from its register, and shift and capture hold the reset pins by case
analysis with each scan port on its own chain's clock.

Results
-------

=====================================  ==========================================
Figure                                 Value
=====================================  ==========================================
Synthesized cells                      85,111, of which 17,496 registers
Outline                                268.92 x 134.46 um, notch 67.23 x 44.82 um
Starting utilization                   62.3% of the notched core
Placed instances                       96,339 (2,857 taps, 22 SRAMs)
SLVT share                             12.3% of the cells without taps and macros
Worst setup slack, link_occ            +72.9 ps (func and capture)
Worst setup slack, fab_occ             +63.0 ps (func and capture)
TNS, all groups and modes              0
Worst hold slack in shift              -11.9 ps, before hold repair
Scan                                   17,478 flops, 16 fabric and 16 link chains
Static IR, floorplan estimate          1.5% (VDD), 1.9% (VSS) of 0.63 V
Early sign-off                         SIGNOFF PARTIAL: lock, placement, sdc,
                                       constrained and exceptions pass
Floorplan and scan check               all items pass
=====================================  ==========================================

The worst link path is the guard CRC fold of an engine, from
``u_prefetch.e0_data`` to ``u_pi.guard``, at +72.9 ps. The worst fabric path
runs in the intake from ``s2_entry_offset`` to ``s3_position``, at +63.0 ps.
The bounded paths from the reset pins keep at least 59 ps.

The SLVT share rose from 5.9% to 12.3% with the same repair settings. The
flavour swaps of the second repair pass chose more SLVT on this netlist,
and the share stays under the 25% cap.

Not run or not judged
---------------------

- No clock tree, so skew, insertion delay and port skew are not measured,
  and slack uses ideal clocks.
- Hold is timed only with ideal clocks and is not repaired. No global or
  detailed routing, so no overflow or DRC figure.
- The IR estimate rests on the plan's 40 mW of logic spread by cell area and
  the specification's SRAM power on typical-only views, so it is an
  estimate.
- The placed count has no clock tree and no hold buffers. It is already
  above the 78,000 that the plan compares with.
