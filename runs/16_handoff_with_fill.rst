=========================================================
Run 16: hand-off views and timing with the fill extracted
=========================================================

Run 16 writes every hand-off view of run 15's layout (commit 8f7c85a) and times that layout on parasitics that
hold the metal fill. It ran ``make -j4 handoff-ci`` at one thread a session on a build folder with the final layout
and no hand-off views, so the GDS merge, the extraction and every session of the targets below ran.

1 Fill in the extraction
========================

The extractor skips the layout's fill shapes. Two extractions of sign-off's database, one with its 673,182 fill
shapes and one with them removed, gave the same file apart from the date line (1,626,158 wires, 1,587,658 coupling
capacitors in both), and that file equals sign-off's own parasitics at the typical corner. Sign-off therefore
times the block with no fill at all.

The hand-off extraction copies every fill shape onto the ground net, whose shapes the extractor counts as ground,
and then removes the fill. Real fill floats, and a floating piece adds to a wire's capacitance at most what the
same piece tied to ground adds, while no fill adds nothing. Each wire's capacitance therefore lies between the
sign-off extraction (lower bound) and the hand-off extraction (upper bound). Coupling is timed as grounded
capacitance in both, so the total capacitance is the figure that bounds each delay. Both bounds are timed below.

With the fill removed, the hand-off extraction of the final DEF equals sign-off's files at all three corners
byte for byte past the date line. The table below gives a few nets at the slow and fast corners, without fill
(sign-off's files) and with the fill tied to ground (hand-off files).

===========================================  ===========  ===========  ===========  ===========  ===========
Net                                          R (ohm)      slow no fill slow fill    fast no fill fast fill
                                                          (fF)         (fF)         (fF)         (fF)
===========================================  ===========  ===========  ===========  ===========  ===========
``clk``                                      520.9        82.54        104.15       64.85        81.83
``rxa_data[5]``                              54.6         2.17         3.13         1.70         2.46
``tx_data[0]``                               54.2         2.25         3.15         1.77         2.47
Lane 3 pre-scan ``high_zero[11]`` Q          928.9        150.37       175.14       118.15       137.61
Lane 3 pre-scan ``_5515_`` Y                 339.1        49.85        74.08        39.16        58.20
All 172,636 nets                                          1,657,900    1,803,900    1,302,600    1,417,300
===========================================  ===========  ===========  ===========  ===========  ===========

The fill raises the total capacitance by 8.8% at every corner. The extraction with fill takes 6 min 20 s on one
thread, against 3 min 40 s without, since it holds 2,251,310 wires.

2 Timing with fill
==================

``make timing-with-fill`` times each mode at the slow and fast corners in one session each, on the final DEF with
the corner's Liberty as sign-off reads it, propagated clocks and the derates of the mode's constraints. The table
below gives the worst slack over every path group in ns, without fill (sign-off's files) and with the fill tied to
ground.

=====  ======  ===============  ===============  ===============  ===============
Mode   Corner  Setup, no fill   Setup, fill      Hold, no fill    Hold, fill
=====  ======  ===============  ===============  ===============  ===============
func   slow    +0.3718          -0.0032          +0.2776          +0.2957
func   fast    +2.6521          +2.6477          +0.0757          +0.0839
shift  slow    +12.8351         +12.6824         +0.3165          +0.2957
shift  fast    +13.8257         +13.7750         +0.0985          +0.0839
=====  ======  ===============  ===============  ===============  ===============

The sessions without fill give sign-off's own slack of run 15 (setup +0.372 ns, hold +0.076 ns) to the fourth
decimal, which confirms the sessions. With the fill tied to ground one path misses setup by 3.2 ps, in lane 3's
pre-scan of the second decoder (``high_zero[11]`` to ``found_count[2]``), and the same path of lane 0 keeps
+0.067 ns:

.. code-block:: text

     2    0.1830    1.1443    1.1449    3.4940 ^ u_lane[3].u_dec_b.u_prescan.high_zero[11]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
     2    0.0824    1.0731    0.9211    5.8005 ^ u_lane[3].u_dec_b.u_prescan._5515_/Y (sg13g2_xnor2_1)
     1    0.0686    1.0065    1.0331    7.7951 ^ u_lane[3].u_dec_b.u_prescan._5524_/X (sg13g2_xor2_1)
                                       -0.0032   slack (VIOLATED)

Without fill the path is not among the clk group's five worst (+0.455 ns and above). Its three long nets are driven
by the smallest cells at slews above 1 ns, so the fill's capacitance costs at least 0.46 ns on it. The real fill
lies between the two bounds, so the path's slack lies between -0.003 ns and at least +0.455 ns, and the check
fails as it must until the drivers are upsized or the fill is kept away from those nets.

3 Hand-off views and checks
===========================

Every view of section 2 of the integration notes is written into ``build/handoff/`` as ``tubeworm4.*`` and
``tubeworm4_{slow,typ,fast}.*``, with one SDC per mode (``tubeworm4_func.sdc``, ``tubeworm4_shift.sdc``). The model
check passed at all three corners with 566 figures each, the largest difference 12.4 ps (``scan_in`` setup). The
port timing reports of the three corners were written, and both self-tests rejected their bad cases.

``make -j4 handoff-ci`` took 10 min 40 s (640 s) from the build with the final layout and no hand-off views, of
which the GDS merge took 2 min beside the extraction, and ended with the timing with fill's FAIL above. Every
other target of it passed.

4 Not run or not counted
========================

The fill model brackets each wire's capacitance, not each path's slack: a path whose launch and capture clocks
share little of the tree could in principle be worst with fill near only part of it. The clocks' 5% derates cover
part of that spread. The typical corner is not timed with fill. The mode SDCs are read on the layout's own nominal
parasitics, so their reference registers may differ from sign-off's by a register at the same mean arrival.
