Run r12: release 1.1 from a clean checkout
==========================================

Commit 3fc3089 was cloned into an empty folder, with an empty build folder,
and ``make gds views`` ran there at 10 threads. During routing, before the
ECO stage began, commit 1bcabfa was pulled into the clone. It changes only
``flow/eco.tcl`` (drivers over 95% of a limit are strengthened) and the
Makefile, so the stages before the ECO kept their inputs and the ECO ran the
new script. Synthesis to GDS and the views took 56 minutes. The Liberty and
SDC views that it built were committed as 4ffc436 and pulled into the clone,
and ``make signoff`` ran there. Its ``signoff run --release`` stopped at once,
because it was given ``--record`` too::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The own checks of that ``make signoff`` went on, and ``signoff run
--release``, ``make engine-compare`` and a run of its own with ``--record``
then ran by hand in the same clone on the same layout. The Makefile now has
``make signoff-record`` for the record instead.

Sign-off passed under the release bars, and its DRC with the kit's extra
rules, run beside it without ``--release``, found no marker::

    SIGNOFF PASS mangerite_alt: 31 passed; not applicable: frozen, levels, faults
    signoff release: 1093.01 s
    PASS  drc          3 of 3 items passed, 2072 s      (with the kit's extra rules)

``rebuilt`` found the committed LEF, six Liberty files and six SDC files
equal to those just built, and ``record`` found the main figures within 2% of
``runs/signoff.csv``, which still held r09's figures. The run of its own with
``--record`` (35 minutes, with the extra DRC rules) then wrote them from this
layout and ended ``SIGNOFF PASS mangerite_alt: 30 passed; not applicable:
frozen, levels, faults, record``. CI (``.ci/run`` on a clean clone of commit
586a1ea, empty home) passed in 516 seconds.

Before and after
----------------

=================================== ============================== ==============================
Item                                Release 1.0 (r09, r10)         Release 1.1 (r12)
=================================== ============================== ==============================
Flow against sign-off, 100 worst    up to 390 ps setup, 72 ps hold within 49 ps, port paths only
Liberty ``clk_core`` min path       2.278 ns, trunk figure 2.352   2.298 ns, trunk figure 2.298
Stricter antenna reading            200.1 on 2 gates (limit 220)   no marker (limit 200)
README picture                      layout with hatching           floorplan by unit
Hand-off SDC                        850 KB, expanded cell lists    104 lines a mode and corner
SDC against constraints             not checked                    same 13,790 endpoints, within 0.05 ps
Kit's extra DRC rules               not run in the release         0 markers (35 minutes)
Fill and density                    not stated                     chip fills; block densities given
``rec_ready`` to ``u_rec.dropped``  +0.527 ns, 0.926 ns stage      +1.523 ns, 0.276 ns stage
=================================== ============================== ==============================

1. The flow read the kit's own cell Liberty (revision 0.1.4) and sign-off the
   flow platform's copy (0.1.3), with less input capacitance. Run r11 has the
   trace. Every stage now reads the platform's copy. On this layout the ECO's
   two-corner report and sign-off give::

       slow    setup        100    +14.2       +49.1  u_rec.head_data[63]$_DFFE_PP_/D (+0.792, +0.743)
       slow    hold         100     -2.3       -44.4  u_hist_set0.read_data[45]$_DFF_P_/SCD (+0.318, +0.362)
       fast    setup        100    -16.2       -27.9  u_rec.head_data[51]$_DFFE_PP_/D (+2.844, +2.872)
       fast    hold         100     -0.6        -1.9  u_axi.threshold[13]$_DFFE_PN0P_/D (+0.114, +0.116)

   Timed with one corner loaded, the flow's SPEF gives sign-off's slack to
   0.1 ps (run r11). The larger differences are port paths, whose budgets
   count from a reference register's arrival, which the two-corner session
   takes differently.

2. The trunk figures counted the delay of the SDC's port driver and the views
   did not (0.048 ns of the 0.074 ns gap), and the kit's Liberty made the
   minimum analysis faster than the maximum one (0.026 ns). The trunk figures
   now use the views' parasitics and port edges and nominal delays.
   ``make check-latency`` compares every clock at every corner, late and early
   views, within 1 ps, and it fails on a view with the ``clk_core`` minimum
   moved 74 ps.

3. The ECO puts a diode beside each of the 18 gates that ``check_antennas``
   read over 90% of the rule on the routed block, among them ``_33122_/B`` of
   r09, which it had read at 199.3. The stricter reading found no marker.

4. ``make floorplan-image`` draws the die and core outlines, the SRAMs, the
   cells by unit, the regional gates, the trunk and the pin sides
   (``runs/images/floorplan.png``).

5. The hand-off SDC writes the constraints' calls for one mode and corner:
   clocks, case analysis, drive and load, derates, budgets as numbers and
   the exceptions by pattern with their reasons. ``make check-sdc`` times the
   block under both at the slow and fast corners::

       PASS func slow: 13790 endpoints timed under both, ..., largest difference 0.033 ps (limit 1 ps)
       PASS func fast: 13790 endpoints timed under both, ..., largest difference 0.050 ps (limit 1 ps)
       PASS shift slow: 13790 endpoints timed under both, ..., largest difference 0.033 ps (limit 1 ps)
       PASS shift fast: 13790 endpoints timed under both, ..., largest difference 0.054 ps (limit 1 ps)

6. The integration notes say that the chip fills the block and give the
   block's densities before fill (r09's GDS, 6 minutes). ``make signoff``
   runs sign-off's DRC with the kit's extra rules beside the release run.

7. Placement had put ``u_rec.dropped`` 770 um from its D driver, midway to
   the counter that its Q feeds, so a nor3_2 drove 103 fF and the stage took
   0.926 ns. Placement now moves a flop beside the only logic driving its D
   pin when it lies over 450 um away, three flops here.

Worst paths
-----------

From sign-off's reports (slack in ns)::

    setup, func, slow:  u_corr.g_lane[0].u_lane.result[2] to u_sf.others_low[8]    +0.460
                        u_corr.g_lane[0].u_lane.result[2] to u_sf.others_low[9]    +0.464
                        u_corr.g_lane[0].u_lane.result[2] to u_sf.others_low[7]    +0.475
    hold, func, fast:   u_corr.g_lane[13].u_lane.result[2] to u_hist_set0.read_data[32]/SCD  +0.079
                        u_corr.g_lane[17].u_lane.acc_low[2] to u_hist_set0.read_data[31]/SCD +0.088
                        u_corr.hist_rd_addr[2] to u_hist0_b0.u_macro/B_ADDR[2]               +0.094

The worst setup paths now run from a lane's result register to the surface
finder's off-peak sum. The path of item 7 before and after::

    r09: 2  102.861  1.067  0.926  9.638 ^ _47646_/Y (sg13g2_nor3_2)      slack 0.527
    r12: 2    0.007  0.258  0.276  8.951 ^ _47646_/Y (sg13g2_nor3_1)      slack 1.523

Figures
-------

================== ================ ================
Figure             r10 (1.0)        r12 (1.1)
================== ================ ================
Setup WNS          +0.526 ns        +0.460 ns
Hold WNS           +0.086 ns        +0.079 ns
Placed cells       45,115           44,903
Cell area          813,299 um2      810,395 um2
Utilization        53.4%            53.3%
Power              36.4 mW          36.3 mW
IR drop            0.039%           0.046%
DRC, LVS           0, clean         0, clean
``clk_core``       2.352-2.644 ns   2.347-2.631 ns
Skew ``clk_core``  0.292 ns         0.284 ns
Gate band          0.147 ns         0.146 ns
Coverage           99.8%, 98.4%     99.8%, 98.4%
Mutants            28/30, 18/20     28/30, 18/20
================== ================ ================

The setup slack is 0.07 ns lower than in r10 because the ECO now repairs to
its 0.4 ns floor on the sign-off Liberty, where it had repaired on the slower
one. The clock ECO placed 15 pads (8 in r11), 7 of them on SRAM clock pins
that the 2.45 ns target now reaches.

Every own check and self-test of the project ran in the ``make signoff``
above::

    PASS  insertion clk_core     2.347 to 2.631 ns, mean 2.513, 0 of 5618 pins (5601 flops, 17 SRAM) outside 2.3 to 2.7 ns
    PASS  insertion clk_cfg      2.467 to 2.488 ns, mean 2.478, 0 of 197 pins (197 flops, 0 SRAM) outside 2.3 to 2.7 ns
    PASS  insertion clk_ts       0.603 to 0.756 ns, mean 0.736, 0 of 447 pins (447 flops, 0 SRAM) outside at most 2.7 ns
    PASS  gate band              0.605 to 0.751 ns, spread 0.146 ns (at most 0.3)
    PASS  gated share            86.2%, 4826 of 5601 clk_core flops behind a regional gate (at least 75%)
    Scan shift: all 10 chains passed, 1218 shift cycles
    X check: all passed
    Antenna: 0 markers on 0 gate shapes, worst ratio 0.0 (- at -), limit for this check 200
    LEF check: all passed
    Liberty check: all passed   (slow and fast)
    Latency check: all passed at slow_1p08V_125C, typ_1p20V_25C, fast_1p32V_m40C
    check-sdc: PASS at func and shift, slow and fast

The floorplan check passed, and each of the eleven self-test cases was caught.

Not run: the kit's density rules on the block (the chip fills it), the
chip's fill and its effect on the block's timing, and scan patterns.
