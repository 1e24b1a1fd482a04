Run r08: outline at the goal, repair on extracted corners
=========================================================

The layout of commit 972f648 was rebuilt from the floorplan to GDS at 10
threads (synthesis was unchanged since r07), and ``signoff run --record`` took
29 minutes. The verdict was ``SIGNOFF PASS``, with 30 checks passed and
nothing in ``signoff/pending``::

    PASS  electrical   19 of 19 items passed, 219 s
    PASS  slack        39 of 39 items passed, 228 s
    PASS  drc          3 of 3 items passed, 1744 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS mangerite_alt: 30 passed; not applicable: frozen, levels, faults, record

The run wrote ``runs/signoff.csv`` anew (19 figures).

Outline
-------

The outline now comes from the cell growth measured in r07 (808,054 um2 of
final cells against 716,261 um2 of synthesized cells and scan allowance, a
factor of 1.128) and takes the whole number of rows that fits the 53% area, so
it can no longer round up past the goal. The die shrank from 2,135.04 x
1,432.62 um (3.059 mm2) to 2,118.24 x 1,421.28 um (3.011 mm2), under the
3.025 mm2 goal, with the SRAM rows, the channel and the pins in place. The
query-driven scripts followed the smaller core unchanged. At placement the
worst setup slack was -0.07 ns on ideal clocks, on a 30-level correlator path
(``u_corr.period_q[1]`` to ``u_corr.chip_to_wrap[11]``), against +0.34 ns in
r07. The tree stage's repair took it to +0.12 ns.

Global routing had no overflow. The most used region of the congestion map
(``runs/images/congestion.png``) is a 72 um window at (1,022, 864) um in the
middle of the correlator, 56% over Metal2 to Metal5 and 80% on Metal3::

    Congestion Metal2 vertical: average 39.6% (demand 75113 of 189710 tracks), peak 100% at gcell (1080.0, 201.6) um, 0 gcells over 100%
    Congestion Metal3 horizontal: average 40.1% (demand 140766 of 351275 tracks), peak 100% at gcell (295.2, 237.6) um, 0 gcells over 100%
    Congestion overflow: 0 edges over capacity by 0 tracks on Metal2-Metal5
    Congestion region 1: (1022.4, 864.0) to (1094.4, 936.0) um, usage 56.2%, most used Metal3 at 80.0%

Electrical and hold misses
--------------------------

The three misses of r07 came from one cause: repair last ran on global-route
parasitics, and the clock ECO moved the set 1 bank clocks after it. We read
each one before changing the flow.

- ``u_hist1_b2`` ``B_ADDR[3]`` (0.629 ns): its driver was an ``sg13g2_a21o_1``
  of the read address mux, placed in the band 250 um below the pin, with
  74 fF of wire, behind a ``sg13g2_nor2b_1`` select at 1.5 ns of slew.
- ``_39869_/X`` (312.9 fF): an ``sg13g2_and2_1`` that drives one bit of the
  set 1 write data to buffers at all four north banks, a net 1.1 mm wide.
- Hold into ``u_hist1_b2`` ``A_ADDR[0]`` (-0.035 ns): the clock ECO padded the
  bank's clock pins after hold repair had run.

The fixes, all in the flow:

- The flow's extraction writes one SPEF a corner from one OpenRCX run, the
  slow corner with 12% more wire capacitance and the fast corner with 12% less,
  the spread of the sign-off corners. The clock ECO, its repair and the clock
  check now read the slow corner at maximum RC, where they read nominal
  capacitance before.
- Repair on global routes keeps 15% below the slew and capacitance limits,
  since extraction read up to 6% more than the global routes did in r07.
- The ECO stage, after the clock pads: slew and capacitance repair, then any
  driver still over a limit on the extracted wires gets the next drive
  strength, then setup repair to 0.4 ns, then hold repair with a 0.1 ns margin
  that may not take setup below 0.4 ns. Resized cells are legalized with the
  new ones, and only the nets whose pins changed or moved are routed again. A
  second extraction then reports the result and the worst paths.

A trial of this ECO on the r07 layout showed two faults that the final script
avoids. A hold pad on ``rec_ready`` took that port path from about +0.5 to
-0.08 ns, hence the setup floor. In the first ECO of r08 a resized cell
overlapped a new hold pad and the fill stage stopped (``DPL-0033``), hence
the legalization of resized cells. The ECO of r08 added::

    Clock ECO: 10 pads
    [INFO RSZ-0038] Inserted 10 buffers in 10 nets.
    [INFO RSZ-0094] Found 4 endpoints with setup violations.
    [INFO RSZ-0032] Inserted 152 hold buffers.
    ECO: 179 routed nets changed, their wires removed
    Antenna round 1: 2 nets
    Antenna round 2: 0 nets

Worst paths
-----------

From sign-off's reports of r08, in both modes (the shift mode's hold paths are
the same three)::

    setup, func, slow:  rec_ready to u_rec.dropped$_DFF_PN0_, slack 0.527 ns, largest stage 0.926 ns at _47646_/Y
                        rec_ready to u_rec.lost_pending$_DFFE_PN0P_, slack 0.575 ns, largest stage 0.926 ns at _47646_/Y
                        rec_ready to u_rec.head_data[43]$_DFFE_PP_, slack 0.646 ns, largest stage 0.644 ns at hold4547/X
    hold, func, fast:   u_corr.code_mem_din[7]$_DFFE_PP_ to u_seq.search_period[10]$_DFFE_PP_, slack 0.094 ns, largest stage 0.183 ns at the launching flop
                        u_corr.code_mem_din[10]$_DFFE_PP_ to u_seq.search_start$_DFF_PN0_, slack 0.099 ns, largest stage 0.195 ns at the launching flop
                        u_corr.code_mem_din[15]$_DFFE_PP_ to u_seq.accumulate_min_excess[11]$_DFFE_PN0P_, slack 0.100 ns, largest stage 0.180 ns at the launching flop

The hold paths are scan shift paths from the correlator's code registers into
the sequencer (``SCD`` pins), each within 0.01 ns of the 0.1 ns hold margin.
The ECO's own report on its second extraction, with wire delays apart::

    Worst setup 1 at slow: u_corr.gate_q[34]$_DFF_PN0_ to u_corr.g_lane[8].u_lane.taps_sum[15]$_DFF_P_, slack 0.420 ns, largest cell 0.628 ns at _41754_/X, largest wire 0.010 ns to fanout3108/A
    Worst setup 2 at slow: rec_ready to u_rec.dropped$_DFF_PN0_, slack 0.459 ns, largest cell 0.928 ns at _47646_/Y, largest wire 0.031 ns to u_rec.dropped$_DFF_PN0_/D
    Worst hold 1 at fast: u_corr.code_mem_din[7]$_DFFE_PP_ to u_seq.search_period[10]$_DFFE_PP_, slack 0.060 ns, largest cell 0.181 ns at u_corr.code_mem_din[7]$_DFFE_PP_/Q, largest wire 0.002 ns

The flow's own timing reads up to 0.3 ns less setup slack than sign-off on
some paths, for example +0.09 against +0.40 ns on ``u_ph_fifo.word_epoch`` to
``u_seq.accumulate_min_excess[3]`` of the r07 layout with sign-off's own slow
SPEF. Each stage delay comes out 2 to 8% longer, on 2 to 9% more load. We did
not find the cause. The flow's figure is the more pessimistic one, so the
ECO's 0.4 ns setup floor leaves sign-off more margin, not less.

Clocks and own checks
---------------------

Every own check and self-test passed on the r08 layout. ``check-clocks`` now
reads the slow corner at maximum RC::

    PASS  insertion clk_core     2.350 to 2.643 ns, mean 2.560, 0 of 5618 pins (5601 flops, 17 SRAM) outside 2.3 to 2.7 ns
    PASS  skew clk_core          0.293 ns (at most 0.6)
    PASS  insertion clk_cfg      2.509 to 2.529 ns, mean 2.518, 0 of 197 pins (197 flops, 0 SRAM) outside 2.3 to 2.7 ns
    PASS  insertion clk_ts       0.597 to 0.746 ns, mean 0.732, 0 of 447 pins (447 flops, 0 SRAM) outside at most 2.7 ns
    PASS  gate band              0.605 to 0.751 ns, spread 0.147 ns (at most 0.3)
    PASS  gated share            86.2%, 4826 of 5601 clk_core flops behind a regional gate (at least 75%)

In r07 the latest ``clk_core`` flops read 2.722 ns at maximum RC, over the
window, which the nominal reading of that run had hidden. The
floorplan check (51.9% at placement, every scan flop on its chain), the scan
shift simulation of all 10 chains, the four-state reset simulation, the LEF
check, and the Liberty check (24 port groups at slow and fast, the largest
difference 4 ps against 20 ps) passed.

The stricter antenna reading did not pass. On r07's GDS it took 11 minutes
and found 32 markers on 3 gates, the worst ratio 209.5, within the 220 that
the kit's notes let stand. On r08's GDS it took 11 minutes and found 68
markers on 7 gates, all of them SRAM inputs but one::

    Antenna: 68 markers on 14 gate shapes, worst ratio 233.6 (Ant.b_Metal3 at 1383.83,1241.695), limit for this check 220

Two gates stand above 220: an input of ``u_hist1_b2`` (233.6) and one of
``u_hist0_b2`` (222.6). Run r09 gives every SRAM input a diode.

Surviving mutants
-----------------

The bench gained one test for the five survivors of r07 (``mutants/mutants.csv``
of sign-off's run), and sign-off's r08 run caught 28 of 30 and 18 of 20:

====== ======= ======================================================= ==================================================
Mutant Draw    Place and change                                        Answer
====== ======= ======================================================= ==================================================
14     all     ``mng_sync.sv:14``, bit 1 of the read pointer as the    caught by the new FIFO depth bursts of the
               write side sees it, stuck at 1                          ``limits`` run: with ``clk_core`` slowed below
                                                                       ``clk_ts``, eight bursts of 16 photons at every
                                                                       pointer position must each add exactly 16 to
                                                                       DISCARDED
19     all     ``mng_axi.sv:240``, the guard on starting a code write  survived: a code read behind a code write answers
               stuck at 1                                              one ``clk_cfg`` cycle later, with the same data,
                                                                       response and order. The interface, "Ordering on
                                                                       one register or word", gives no code read latency
23     all     ``mng_seq.sv:153``, the state after an enable clear     survived: the clear after a later enable starts
               while a search runs is "wait" instead of "off"          one ``clk_core`` cycle earlier on that path. The
                                                                       interface, "Integration and swap", gives no cycle
                                                                       count from the CTRL write to the clear
91     control ``mng_corr.sv:521``, bit 0 of the first cleared slot    survived: one word is zeroed a period early, and
               stuck at 1                                              its only later read is a trailing window bin that
                                                                       no hypothesis uses ("Record contents")
107    control ``mng_sf.sv:204``, the load condition of ``range_q``    survived: the register reloads inputs that no
               stuck at 1                                              longer change, so the mutant is equivalent
====== ======= ======================================================= ==================================================

For 19, 23 and 91 the existing steps that exercise exactly these paths
(``axi_code_overlap``, the enable run's disable during a wait,
``record_clear_start`` and the odd-period steps of ``p2047``) were traced at
every output port against the design and gave the same ports, 19 aside by the
one-cycle shift. A test that caught 19 or 23 would fix a timing that the
interface leaves free, so none was added.

Before and after
----------------

================== ============ ============
Figure             r07          r08
================== ============ ============
Die                3.059 mm2    3.011 mm2
Setup WNS          +0.399 ns    +0.527 ns
Hold WNS           -0.035 ns    +0.094 ns
Slew, capacitance  7 pins over  none
Placed cells       44,556       44,768
Cell area          808,054 um2  811,411 um2
Utilization final  52.4%        53.3%
Power              36.3 mW      36.4 mW
IR drop            0.045%       0.039%
clk_core latency   2.39-2.67 ns 2.35-2.64 ns
clk_core skew      0.28 ns      0.29 ns
Gate band spread   0.15 ns      0.15 ns
Mutants            27/30, 18/20 28/30, 18/20
DRC markers        0            0
================== ============ ============

The r07 clock figures were read at nominal capacitance, those of r08 at the
slow corner's maximum RC. Not run on r08: the kit's density rules (sign-off
notes that density was not checked).
