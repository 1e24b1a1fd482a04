Run r22: release 1.3 from a clean checkout
==========================================

Release 1.3 is commit e23b02d. It was cloned into an empty folder with an
empty build folder, and one ``make signoff`` ran there at the Makefile's
pinned 7 threads, from 14:12:47 UTC to 15:59:51 UTC. Nothing was pulled into
the clone and nothing was run by hand in it. Two other jobs ran beside it in
folders of their own: trial r21's figure scripts (4 threads) for its first
three minutes, and ``make ci`` on a clone of commit 5d31f79 (4 threads) from
14:20 to about 14:31. The committed views and ``runs/signoff.csv`` came from
trial r21, an earlier build of commit c545f2e with the same stage inputs.

Restarts
--------

- Run r20, commit 9292a34 (trial r19's views), from 12:22 UTC. Stopped in
  routing, because the stricter antenna reading failed on trial r19's layout,
  which the run was rebuilding (231.3 of 200 on a tie net's Metal2 piece
  across BIST inputs of ``u_hist0_b2``, ``runs/r19-trial.rst``). Commit
  c545f2e gives every SRAM input that a tie cell drives a tie cell of its
  own. Trial r21 built it, and commit e23b02d brought its views in.

Result
------

``make signoff`` exited 0 after 1 hour and 47 minutes. The GDS was ready
at 15:06, after 53 minutes. ``signoff run signoff/mangerite_alt.toml --release``
passed::

    SIGNOFF PASS mangerite_alt: 30 passed; not applicable: lock, frozen, levels, faults

Sign-off gave its reasons for the four that were not applicable:

- ``lock``: there are no locked limits beside the clone, so nothing was
  compared.
- ``frozen``: the configuration freezes nothing.
- ``levels``: no macro is a hardened block.
- ``faults``: no fault is listed for the run.

``record`` passed against trial r21's ``runs/signoff.csv`` (21 of 21
figures), and ``rebuilt`` passed against the committed views.

Sign-off's DRC with the kit's extra rules, beside it, passed in 1,493 s.
Every own check and self-test passed:

- the floorplan and the clocks;
- scan shift through all 10 chains, 1,230 shift cycles;
- the four-state reset simulation;
- the stricter antenna reading, with 0 markers, in 641 s;
- the LEF, the Liberty views in both modes, the latency and the SDC;
- the ``PHOTONS`` saturation test;
- the trace comparison against commit 96ce50a, with every output equal at
  every clock edge of the 12 runs;
- the initial-state runs, 264 runs from zeros, ones and 20 random states.

Each self-test failed on its bad input, as it must. The FAIL lines in the
log are theirs.

``engine-compare`` compared the worst 100 endpoints of each check and
corner. The flow's slack was within 37 ps of sign-off's except at the slow
corner's setup. There the record port's paths read up to 90 ps better in the
flow (``u_rec.head_data[56]``, +0.649 against +0.559 ns), because the flow
times both corners in one session.

Repeatability
-------------

Every database equals trial r21's byte for byte: ``synth.v`` (ab29b5d7),
``placed.odb`` (175da140), ``cts.odb`` (da962678), ``grt.odb`` (53f51987),
``route.odb`` (66b1f5b6), ``eco.odb`` (f71c1bbd), ``final.odb`` (309fbe44),
``final.def`` (c52fc17d) and ``final.v`` (afd17ef8). So do the LEF and every
Liberty view. Sign-off's figures equal r21's to the last digit. Trial r21 ran
beside trial r19's own checks, and this run beside the two jobs above.

Before and after
----------------

Release 1.2 is release run r15 (commit a2ce80c, the ``PHOTONS`` ECO on
release 1.1's layout), on the same bench and workload. Power is sign-off's
``power_mw`` at the typical corner, with the activity that sign-off
simulated on the final netlist (25,139 ``clk_core`` cycles).

============= ============= =============
Class (mW)    Release 1.2   Release 1.3
============= ============= =============
internal      29.39         17.35
switching     7.70          5.40
leakage       0.01          0.01
clock         13.34         6.72
sequential    20.74         13.12
combinational 2.06          1.96
macro         0.96          0.96
total         37.10         22.77
============= ============= =============

The total is 38.6% below release 1.2 and 10.63 mW below the target of
33.4 mW. By unit (``make power-breakdown``, sign-off's instance table summed
by the floorplan picture's unit map; release 1.2's from run r16). Each cell
is flops, logic, clock tree and macros, then the total:

================ =============================== ===============================
Unit             Release 1.2                     Release 1.3
================ =============================== ===============================
u_corr           5.91 0.54 3.11 0.00 = 9.56      4.68 0.51 1.72 0.00 = 6.91
u_corr.g_lane    5.60 0.61 3.22 0.00 = 9.43      4.29 0.65 1.85 0.00 = 6.79
u_seq            2.29 0.02 1.95 0.00 = 4.27      0.36 0.01 0.45 0.00 = 0.82
u_ph_fifo        1.90 0.26 1.31 0.00 = 3.47      0.67 0.21 0.42 0.00 = 1.31
u_sf             1.63 0.02 1.01 0.00 = 2.66      1.60 0.02 0.69 0.00 = 2.31
u_rec            1.69 0.00 0.89 0.00 = 2.58      0.11 0.00 0.30 0.00 = 0.42
u_hist_set       0.42 0.42 0.65 0.00 = 1.48      0.41 0.36 0.54 0.00 = 1.31
u_fold           0.84 0.17 0.46 0.00 = 1.47      0.84 0.17 0.30 0.00 = 1.31
histogram SRAMs  0.00 0.00 0.00 0.93 = 0.93      0.00 0.00 0.00 0.93 = 0.93
u_axi            0.47 0.03 0.39 0.00 = 0.89      0.15 0.03 0.11 0.00 = 0.29
clock_trunk      0.00 0.00 0.34 0.00 = 0.34      0.00 0.00 0.34 0.00 = 0.34
u_code           0.00 0.00 0.00 0.03 = 0.03      0.00 0.00 0.00 0.03 = 0.03
all              20.74 2.06 13.34 0.96 = 37.10   13.12 1.96 6.72 0.96 = 22.77
================ =============================== ===============================

The SRAM read and write counts of the workload are release 1.2's, access for
access (``u_code`` 2,826 reads and 512 writes, the histogram banks 6,600 to
6,996 reads and 1,986 to 2,382 writes each). No measure aimed at the SRAMs.

Each measure against its estimate of run r16. A unit's change mixes the
gates with the smaller clock buffers, so the split between them is an
estimate from the branches that got no new gate: ``u_sf``, ``u_fold`` and
the histogram sets lost 17% to 35% of their clock power.

==== ================================================ ======== =====================================
Rank Measure                                          Estimate What it gave
==== ================================================ ======== =====================================
1    ``u_code`` on ``u_cg_code``                      4.0 mW   correlator and lanes 18.99 to 13.70
                                                               mW, with measure 5
2    Record queue and the sequencer's record register 2.6 mW   ``u_rec`` 2.58 to 0.42 mW
3    Result chain behind leaf gates                   2.3 mW   not built (specification, section
                                                               "Clock gating and power")
4    Photon FIFO words                                2.0 mW   ``u_ph_fifo`` 3.47 to 1.31 mW
5    Smaller clock buffers at the leaves              1.5 mW   clock class 13.34 to 6.72 mW with the
                                                               gates; from the branches without a
                                                               new gate, about 3 mW (estimate)
6    Sequencer banks                                  1.4 mW   ``u_seq`` 4.27 to 0.82 mW, with the
                                                               record register of measure 2
7    AXI register file                                0.5 mW   ``u_axi`` 0.89 to 0.29 mW; the read
                                                               gate was removed (DR-35)
8    ``repair_timing -recover_power``                 0.2 mW   combinational 2.06 to 1.96 mW
==== ================================================ ======== =====================================

Timing, clocks and area. Timing is sign-off's; the clock figures are
``check-clocks`` on the routed, extracted layout at the slow corner with
maximum RC and the port driver.

============================ ======================= =======================
Figure                       Release 1.2 (r15)       Release 1.3 (r22)
============================ ======================= =======================
Setup, slow corner           +0.256 ns               +0.424 ns
Hold, fast corner            +0.057 ns               +0.070 ns
``clk_core`` insertion       2.360 to 2.656 ns       2.360 to 2.644 ns
``clk_core`` skew            0.297 ns                0.284 ns
``clk_cfg`` insertion        2.500 to 2.522 ns       2.415 to 2.517 ns
``clk_cfg`` skew             0.022 ns                0.102 ns
``clk_ts`` insertion         0.603 to 0.755 ns       1.054 to 1.416 ns
``clk_ts`` skew              0.153 ns                0.362 ns
Gate band                    0.146 ns                0.152 ns
Gated share                  84.7% (4,826 of 5,697)  83.5% (4,756 of 5,698)
Flops behind local gates     none                    825, outside the share
Placed cells                 45,336                  45,868
Cell area                    820,657 um2             803,291 um2
Utilization (final)          53.6%                   53.0%
Wire length                  2,499,015 um            2,435,708 um
IR drop (worst rail)         0.046%                  0.041%
Worst slew, slow corner      --                      0.529 of 0.595 ns
============================ ======================= =======================

The three worst paths in sign-off's endpoint tables
(``timing/func/CORNER/sta.tsv``). Setup at the slow corner::

    release 1.2  +0.256  u_ph_fifo.word_epoch/Q      -> u_seq.photon_count[30]/D
                 +0.458  u_corr.gate_q[33]/Q         -> u_corr.g_lane[8].u_lane.taps_sum[16]/D
                 +0.474  u_seq.accumulate_set/Q      -> u_fold.s1_rem[0]/D
    release 1.3  +0.424  rec_ready                   -> u_rec.head_data[63]/D
                 +0.440  u_seq.discarded[0]/Q        -> u_seq.discarded[22]/D
                 +0.463  u_corr.period_q[0]/Q        -> u_corr.chip_to_wrap[11]/D

Hold at the fast corner::

    release 1.2  +0.057  u_corr.access_state[0]/Q    -> u_seq.accumulate_code_sel[1]/SCD
                 +0.075  u_corr.hist_rd_en/Q         -> u_fold.w_address[2]/SCD
                 +0.075  u_corr.code_mem_din[15]/Q   -> u_seq.photons_lost/SCD
    release 1.3  +0.070  u_corr.code_mem_din[4]/Q    -> u_corr.pend_addr[24]/SCD
                 +0.079  u_corr.code_mem_din[2]/Q    -> u_seq.search_phase[1]/SCD
                 +0.084  u_corr.code_mem_din[0]/Q    -> u_code.u_macro/A_DIN[0]

The worst hold paths are scan paths between flops, and an SRAM data input.
The worst setup path is the record port's ``rec_ready`` budget.

The floorplan picture by unit (``make floorplan-image RUN_NAME=r22``) is
``runs/images/floorplan.png``. The layout picture is ``runs/images/final.png``,
and the congestion map of the global route is ``runs/images/congestion.png``.

Not run
-------

- The lanes' result chain gate (measure 3) was not built.
- Mutant survivors 19, 26 and 92 were not analysed for this release.
  Survivors 27 and 103 stand in ``signoff/pending`` with their reasons.
- The kit's density rules were not run on the block, which is signed off
  without fill.
- No top-level run used these views.
