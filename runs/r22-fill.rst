Fill measurement on the r22 layout
==================================

The chip fills the whole die in one pass, the block included, and the block
is signed off without fill. To see what fill takes from its timing, we put
the flow platform's fill into a copy of release 1.3's final database (the
r22 layout, ``final.odb`` of release run r22, copied unchanged into a build
folder of its own) and timed the copy beside the original. The scripts are
those of commit 3ba9cda. ``make fill`` made the copy at 17:05 UTC, and
``make fill-measure NUM_THREADS=4`` ran from 17:25 to 17:35 UTC and exited
0. The unfilled side's sign-off timing ran once by hand before it, with the
same configuration::

    signoff run signoff/mangerite_alt.toml --only timing -j 2 --out build/signoff/fill_unfilled
    make fill-measure NUM_THREADS=4 FILL_BASELINE=build/signoff/fill_unfilled/report.json

Sign-off read the r22 layout exactly as its release run did (+0.424 ns setup,
+0.070 ns hold), and the unfilled Liberty views that the measurement made
equal the release's committed views byte for byte. Sign-off's timing of the
filled copy, run by ``make fill-timing`` and again inside ``make fill-measure``,
gave the same figures both times.

First attempt
-------------

``density_fill`` with the platform's rules (``fill.json``, TopMetal2 left
out, since it is the chip's) placed 192,523 shapes in 9 s. The flow's
extraction of the filled database then read exactly the unfilled figures::

    unfilled  [INFO RCX-0045] Extract 45350 nets, 290859 rsegs, 290859 caps, 416825 ccs
    filled    [INFO RCX-0045] Extract 45350 nets, 290859 rsegs, 290859 caps, 416825 ccs

and both SPEFs summed to 374.025 pF at the typical corner. OpenRCX takes
wires and special wires from the database, but not its fill objects. So the fill
stage now moves every fill shape into a special wire of a grounded net of
its own (``fill_ground``), which the extraction sees as it sees the supply
straps, and it fails unless the total wire capacitance rises. The self-test
(``make fill-measure-selftest``) gives it rules with no layers and sees it
fail at all three corners.

Grounded fill reads more capacitance than the chip's floating fill of the
same shapes.

Result
------

The copy holds 192,523 fill shapes: 4,653 on Metal1, 31,407 on Metal2,
31,853 on Metal3, 48,424 on Metal4, 58,424 on Metal5 and 17,762 on
TopMetal1. The total wire capacitance over all nets rose from 418.908 to
437.941 pF at the slow corner (+4.54%), and by the same share at the typical
and fast corners, whose parasitics are scaled from one extraction.

Sign-off's own extraction of the copy (``-D layout=filled``) read the same
418.908 and 437.941 pF. Timing is sign-off's, in both modes at every corner.
The clock figures are ``check-clocks`` at the slow corner with maximum RC,
and the Liberty figures are the rising clock tree paths of the views, made
on each side's own extraction as the hand-off views are.

=================================== ================ ================ ==========
Figure                              Unfilled         Filled           Change
=================================== ================ ================ ==========
Setup, slow corner                  +0.424           +0.399           -0.024
Setup, typical corner               +1.881           +1.870           -0.011
Setup, fast corner                  +2.720           +2.714           -0.005
Setup, shift mode, slow corner      +32.949          +32.906          -0.043
Hold, fast corner                   +0.070           +0.076           +0.006
Hold, typical corner                +0.164           +0.146           -0.017
Hold, slow corner                   +0.247           +0.217           -0.030
``clk_core`` insertion              2.360 to 2.644   2.384 to 2.687   +0.043
``clk_core`` skew                   0.284            0.304            +0.020
``clk_cfg`` insertion               2.415 to 2.517   2.424 to 2.523   +0.006
``clk_cfg`` skew                    0.102            0.099            -0.003
``clk_ts`` insertion                1.054 to 1.416   1.086 to 1.475   +0.059
``clk_ts`` skew                     0.362            0.389            +0.027
Gate band                           0.152            0.158            +0.006
Liberty ``clk_core``, slow          2.311 to 2.594   2.334 to 2.638   +0.043
Liberty ``clk_cfg``, slow           2.366 to 2.468   2.375 to 2.474   +0.006
Liberty ``clk_ts``, slow            0.936 to 1.297   0.951 to 1.339   +0.042
Liberty ``clk_core``, typical       1.455 to 1.626   1.468 to 1.644   +0.018
Liberty ``clk_core``, fast          0.952 to 1.087   0.962 to 1.093   +0.006
=================================== ================ ================ ==========

All figures are in ns. Hold in shift mode equals the functional figures to
the picosecond. Every Liberty view of a corner (both modes, late and early)
holds the same clock tree paths. Sign-off's timing passed its 39 slack items
and 19 electrical items on both sides, and every clock target passed on both.

The worst setup paths at the slow corner, from sign-off's endpoint tables::

    unfilled  +0.424  rec_ready                  -> u_rec.head_data[63]/D
              +0.440  u_seq.discarded[0]/Q       -> u_seq.discarded[22]/D
              +0.463  u_corr.period_q[0]/Q       -> u_corr.chip_to_wrap[11]/D
    filled    +0.399  u_corr.period_q[0]/Q       -> u_corr.chip_to_wrap[11]/D
              +0.400  rec_ready                  -> u_rec.head_data[63]/D
              +0.423  u_seq.discarded[0]/Q       -> u_seq.discarded[22]/D

Long wires lose most. Of the 111 endpoints in those tables under +1 ns of
setup slack, the largest loss is 128 ps (``u_corr.read_next[18]``, +0.566 to
+0.438 ns), and over all of them 314 ps, on the address of ``u_hist0_b3``
(+2.817 to +2.503 ns). The worst hold path stays ``u_corr.code_mem_din[4]``
to ``u_corr.pend_addr[24]`` at the fast corner, 6 ps better. The largest
hold loss at the fast corner is 15 ps, on a photon FIFO word, and at the
slow corner 53 ps, on another.

Density
-------

The kit's density deck (``run_drc.py --density_only``) took 294 s on the
filled copy's GDS at 4 threads, and 346 s on the r22 GDS at 2 threads (run
by hand). The deck measures against the layout's extent (2,118.24 x
1,421.28 um), since the GDS has no placement boundary. Global densities are from ``flow/fill_density.py``,
which joins the layers as the deck does and lies within 0.02 points of the
deck's own figure wherever the deck gives one. The lowest window is the
deck's worst marker of the 800 um window rule (minimum 25%).

=========== ========= =========== =========== =========== ===========
Layer       Minimum   Unfilled    Filled      Lowest      Lowest
                                              window,     window,
                                              unfilled    filled
=========== ========= =========== =========== =========== ===========
Activ       35%       33.21%      33.21%      passes      passes
GatPoly     15%       23.57%      23.57%
Metal1      35%       25.30%      26.84%      20.60%      21.14%
Metal2      35%       14.55%      24.98%      6.07%       14.34%
Metal3      35%       18.39%      28.97%      8.74%       18.15%
Metal4      35%       14.46%      30.54%      3.73%       19.22%
Metal5      35%       12.85%      32.26%      8.28%       24.60%
TopMetal1   25%       10.41%      39.91%
TopMetal2   25%       0.00%       0.00%
=========== ========= =========== =========== =========== ===========

On the filled copy 12 of the deck's 37 rules have markers: AFil.g, M1.j to
M5.j, M1Fil.h to M5Fil.h and TM2.c. TopMetal1 now passes TM1.c. No layer is
over a maximum, and the slit rules pass. Activ, GatPoly and TopMetal2 are
not filled in the copy, since the chip fills them and they carry none of our
wires.

What it means
-------------

Fill takes 24 ps of setup slack and 43 ps of the 56 ps that ``clk_core``
insertion had under 2.7 ns, and every target is still met, so the main flow
is not changed. The block's GDS stays unfilled, because the chip fills the
die in one pass and nothing here needs fill inside the block.

The measurement has two weaknesses that pull in opposite directions. The
grounded fill net reads more capacitance than floating fill. The platform's
rules, however, leave Metal1 to Metal5 between 25.0% and 32.3%, under the
kit's 35% minimum, so the chip's fill must put more metal over the block
than this copy holds, most on Metal2 (about 10 points more). The figures are
therefore an estimate, not a bound. At the 13 ps left under 2.7 ns, a
denser fill could take ``clk_core`` insertion past the target.

Not run
-------

- No fill that meets the kit's metal density minimum was tried, and the
  copy has no fill on Activ, GatPoly or TopMetal2.
- Floating fill was not extracted.
- The clock check ran at the slow corner only, as it does in the release.
  The trunk figures (``trunk-figures``), the Liberty check, the SDC views
  and IR drop were not run on the filled copy.
- The kit's main DRC rules and LVS were not run on the filled GDS, which
  serves the density deck alone.
- Release 1.4's layout was not measured.
