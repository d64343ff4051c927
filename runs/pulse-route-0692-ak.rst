Controller pulses on the final netlist of route-0692-ak
========================================================

The controller pulse testbench ran on the final netlist of run
route-0692-ak (``build/flow/final.v``, the ECO stage's netlist with fill and
taps, built from the design files of commit ``63d8636``) by ``make pulse``,
which runs ``make check-pulse`` on that netlist.
The netlist runs without delays from unknown values, with the kit's cell
models and the macros' simulation models.
The testbench drives link_clk at 692 ps, fab_clk at 1 ns and scan_clk at
10 ns, and measures every pulse at both controller outputs.

The run passed.
Each capture trigger gave exactly two full-width pulses at the functional
period in its own domain and none in the other, and shift passed only
scan_clk (5,000 ps pulses), never a pulse of the parent clock.

=======================  ==========================  ==========================
Window                   link_occ                    fab_occ
=======================  ==========================  ==========================
func                     51 pulses, 346 ps wide      34 pulses, 500 ps wide
shift                    8 pulses, 5,000 ps wide     8 pulses, 5,000 ps wide
link trigger, capture    2 pulses, 346 ps wide       none
fab trigger, capture     none                        2 pulses, 500 ps wide
shift after capture      5 pulses, 5,000 ps wide     5 pulses, 5,000 ps wide
func after test          50 pulses, 346 ps wide      35 pulses, 500 ps wide
=======================  ==========================  ==========================

Three capture rounds ran, with the same counts in each.
An excerpt of the log (``build/own/pulse/pulse.log``)::

   PULSE func link: 51 pulses, 346 to 346 ps wide
   PULSE func fab: 34 pulses, 500 to 500 ps wide
   PULSE shift link: 8 pulses, 5000 to 5000 ps wide
   PULSE shift fab: 8 pulses, 5000 to 5000 ps wide
   PULSE capture 0 link trigger link: 2 pulses, 346 to 346 ps wide
   PULSE capture 0 link trigger fab: 0 pulses, 0 to 0 ps wide
   PULSE capture 0 fab trigger link: 0 pulses, 0 to 0 ps wide
   PULSE capture 0 fab trigger fab: 2 pulses, 500 to 500 ps wide
   PULSE shift after capture 0 link: 5 pulses, 5000 to 5000 ps wide
   PULSE shift after capture 0 fab: 5 pulses, 5000 to 5000 ps wide
   ...
   PULSE capture 2 link trigger link: 2 pulses, 346 to 346 ps wide
   PULSE capture 2 fab trigger fab: 2 pulses, 500 to 500 ps wide
   PULSE func after test link: 50 pulses, 346 to 346 ps wide
   PULSE func after test fab: 35 pulses, 500 to 500 ps wide
   PULSE PASS

The netlist simulation has no delays, so the widths are those of the
testbench's clocks.
Pulse width under the routed delays is judged by the sign-off timing checks
(minimum pulse width), not here.
The counts are the same as on route-0692-aj, -ac, -v and -s, and on
route-0692-k, the last netlist checked before the RTL changes of the intake.
The bad cases of ``make check-pulse-cases`` were not run again on this
netlist.
