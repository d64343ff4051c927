Runs
=============  ===========  =========  ========  ========  ========  ========  ========  =====  ==========  =========  ===========================
Run            RTL          Stage      WNS link  WNS fab   TNS       Hold      Overflow  DRC    Cell area   Instances  Record
=============  ===========  =========  ========  ========  ========  ========  ========  =====  ==========  =========  ===========================
place-0692-a   ``2f75a65``  placement  +15.6 ps  +29.3 ps  -55.5 ps  -         -         -      20,663 um2  95,247     ``runs/place-0692-a.rst``
place-0692-b   ``570068d``  placement  +72.9 ps  +63.0 ps  0         -         -         -      20,820 um2  96,339     ``runs/place-0692-b.rst``
route-0692-a   ``d7cadd4``  routed     +37.4 ps  -         0         +2.2 ps   2         3,291  -           103,276    ``runs/route-0692-a.rst``
route-0692-b   ``d7cadd4``  routed     +22.1 ps  +54.9 ps  0         +5.6 ps   5         3,354  21,460 um2  103,257    ``runs/route-0692-b.rst``
route-0692-c   ``d7cadd4``  routed     +48.4 ps  +56.7 ps  0         +5.9 ps   1         3,515  21,478 um2  103,920    ``runs/route-0692-c.rst``
route-0692-d   ``d7cadd4``  routed     +41.5 ps  +54.4 ps  0         +6.4 ps   9         3,334  21,478 um2  103,711    ``runs/route-0692-c.rst``
route-0692-e   ``d7cadd4``  routed     +49.6 ps  +44.3 ps  0         +6.8 ps   1         3,341  21,461 um2  103,909    ``runs/route-0692-c.rst``
route-0692-f   ``e4e9775``  routed     +58.4 ps  +66.8 ps  0         +3.4 ps   4         315    21,355 um2  103,047    ``runs/route-0692-f.rst``
route-0692-g   trial        ECO        +53.9 ps  +66.0 ps  0         +5.6 ps   4         150    21,402 um2  102,726    ``runs/route-0692-f.rst``
route-0692-h   trial        ECO        +50.2 ps  +64.8 ps  0         +6.0 ps   4         117    21,351 um2  102,644    ``runs/route-0692-f.rst``
route-0692-i   ``3f85d91``  ECO        +58.4 ps  +61.4 ps  0         +7.7 ps   4         48     21,355 um2  103,047    ``runs/signoff-full-b.rst``
route-0692-j   ``149cf34``  ECO        +43.7 ps  +64.8 ps  0         +2.5 ps   4         101    21,378 um2  102,879    ``runs/route-0692-j.rst``
route-0692-k   ``f14198a``  ECO        +60.6 ps  +61.4 ps  0         +5.9 ps   4         87     21,367 um2  103,068    ``runs/signoff-full-c.rst``
route-0692-l   ``f5a7c0a``  ECO        +58.1 ps  +67.6 ps  0         +5.8 ps   0         38     -           102,552    ``runs/route-0692-l.rst``
route-0692-m   ``c5365c2``  ECO        +50.7 ps  +65.2 ps  0         +7.7 ps   0         36     -           102,722    ``runs/route-0692-m.rst``
route-0692-n   ``2e4b35f``  ECO        +36.2 ps  +58.8 ps  0         +0.1 ps   1         26     -           102,641    ``runs/route-0692-n.rst``
route-0692-o   ``ce6f32f``  ECO        +26.8 ps  +36.6 ps  0         +1.7 ps   1         77     21,324 um2  102,898    ``runs/route-0692-o.rst``
route-0692-p   ``9bba7a5``  ECO        +36.2 ps  +58.8 ps  0         +0.1 ps   1         26     -           102,641    ``runs/signoff-full-d.rst``
route-0692-q   ``cf79709``  ECO        +43.3 ps  +55.8 ps  0         +3.5 ps   4         69     -           108,793    ``runs/route-0692-q.rst``
route-0692-r   trial        ECO        +62.9 ps  +61.2 ps  0         +7.0 ps   1         99     -           107,985    ``runs/route-0692-r.rst``
route-0692-s   ``86bfe4b``  ECO        +27.4 ps  +42.5 ps  0         +6.5 ps   0         9      -           108,580    ``runs/route-0692-s.rst``
route-0692-t   trial        ECO        +27.4 ps  +42.5 ps  0         +6.5 ps   0         9      -           108,580    ``runs/route-0692-s.rst``
route-0692-u   ``7baa352``  ECO        +57.0 ps  +45.0 ps  0         +6.3 ps   1         6      22,166 um2  108,549    ``runs/route-0692-u.rst``
route-0692-v   ``599eaca``  ECO        +46.8 ps  +44.6 ps  0         +7.5 ps   0         0      22,187 um2  108,130    ``runs/route-0692-u.rst``
route-0692-w   trial        ECO        +40.1 ps  +60.3 ps  0         +5.7 ps   1         27     22,183 um2  108,777    ``runs/route-0692-u.rst``
route-0692-x   trial        ECO        +56.1 ps  +42.1 ps  0         +8.4 ps   0         23     -           108,817    ``runs/route-0692-u.rst``
route-0692-y   trial        ECO        +46.9 ps  +42.8 ps  0         +7.1 ps   0         6      22,187 um2  108,131    ``runs/signoff-full-f.rst``
route-0692-z   ``11a964b``  ECO        +46.8 ps  +44.6 ps  0         +7.5 ps   0         0      22,187 um2  108,130    ``runs/signoff-full-g.rst``
route-0692-aa trial        ECO        +48.4 ps  +66.5 ps  0         +6.5 ps   0         6      -           108,829    ``runs/route-0692-u.rst``
route-0692-ab ``47409f6``  ECO        +46.8 ps  +45.4 ps  0         +6.4 ps   0         0      22,187 um2  108,130    ``runs/route-0692-ab.rst``
route-0692-ac ``5101360``  ECO        +47.2 ps  +69.0 ps  0         +5.1 ps   0         0      22,212 um2  108,829    ``runs/route-0692-ab.rst``
route-0692-ad trial        ECO        +48.4 ps  +39.3 ps  0         +8.1 ps   -         0      -           110,980    ``runs/config-fifo-depth.rst``
route-0692-ae trial        ECO        +49.8 ps  +38.0 ps  0         +6.0 ps   2         0      22,686 um2  110,980    ``runs/config-fifo-depth.rst``
route-0692-af ``cebd5f6``  ECO        +55.4 ps  +47.1 ps  0         +2.9 ps   1         0      22,309 um2  108,544    ``runs/signoff-full-i.rst``
route-0692-ag ``a342aef``  ECO        +22.7 ps  +37.0 ps  0         +6.1 ps   0         0      22,293 um2  110,409    ``runs/signoff-full-j.rst``
route-0692-ah ``c4a4805``  ECO        +45.3 ps  +49.0 ps  0         -5.0 ps   0         0      22,193 um2  108,382    ``runs/signoff-full-k.rst``
route-0692-ai ``8c78178``  ECO        +45.3 ps  +49.0 ps  0         +7.4 ps   0         0      22,196 um2  108,436    ``runs/signoff-full-l.rst``
route-0692-aj ``e4ba163``  ECO        +43.3 ps  +49.9 ps  0         +8.9 ps   0         0      22,133 um2  107,849    ``runs/signoff-full-m.rst``
route-0692-ak ``63d8636``  ECO        +45.9 ps  +47.4 ps  0         +7.9 ps   1         0      22,104 um2  107,928    ``runs/signoff-full-o.rst``
=============  ===========  =========  ========  ========  ========  ========  ========  =====  ==========  =========  ===========================

The TNS of place-0692-a comes from one bounded path, from link_rst_n to
fabric_out_valid. Cell area includes the SRAMs. Hold is left blank until
hold is repaired behind a clock tree. ``runs/place.png`` is the picture of
place-0692-b, and ``runs/route.png`` (``make picture-route``) that of
route-0692-ak.

The routed runs start from the placed database of ``d7cadd4``, whose
placement gave link +46.4 ps and fab +57.9 ps with 98,853 instances. Their
WNS and hold are at SS and FF on extracted wires, the worst of all three
modes, and route-0692-a gives only the worst setup slack of both domains.
From route-0692-f on, the runs start from synthesis on the RTL of
``b5d0b10``, and from route-0692-i on the figures are those after the ECO
stage, whose DRC column is the router's count after its last call
(route-0692-x: the 23 of its report, of which the ECO stage's reader at the
time counted 11).
Overflow is in tracks after repair on the global routes. The instance count
is the plan's (taps, tree, hold and repair buffers, SRAMs; no fill).
