Runs
============  ===========  =========  ========  ========  ========  ====  ========  ===  ==========  =========  =========================
Run           RTL          Stage      WNS link  WNS fab   TNS       Hold  Overflow  DRC  Cell area   Instances  Record
============  ===========  =========  ========  ========  ========  ====  ========  ===  ==========  =========  =========================
place-0692-a  ``2f75a65``  placement  +15.6 ps  +29.3 ps  -55.5 ps  -     -         -    20,663 um2  95,247     ``runs/place-0692-a.rst``
place-0692-b  ``570068d``  placement  +72.9 ps  +63.0 ps  0         -     -         -    20,820 um2  96,339     ``runs/place-0692-b.rst``
============  ===========  =========  ========  ========  ========  ====  ========  ===  ==========  =========  =========================

The TNS of place-0692-a comes from one bounded path, from link_rst_n to
fabric_out_valid. Cell area includes the SRAMs. Hold is left blank until
hold is repaired behind a clock tree. ``runs/place.png`` is the picture of
place-0692-b.
