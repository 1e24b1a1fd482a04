Run r25: release 1.4 from a clean checkout
==========================================

Release 1.4 is commit c8b94f8. It was cloned into an empty folder with an
empty build folder, and one ``make signoff`` ran there at the Makefile's
pinned 7 threads, from 19:41:37 UTC to 21:47:39 UTC. Nothing was pulled into the
clone and nothing was run by hand in it. Beside it ran trial r24's partial
sign-off run and fill measurement (8 and 4 threads) for its first 20 minutes,
and ``.ci/run`` on a clone of commit 53581e0 (7 threads) from 19:56 to 20:16,
which passed. The committed views and ``runs/signoff.csv`` came from trial
r24, a build of commit ccf01e7 with the same stage inputs.

Result
------

``make signoff`` exited 0 after 2 hours and 6 minutes. The GDS was ready at
20:34, after 53 minutes.
``signoff run signoff/mangerite_alt.toml --release`` passed::

    SIGNOFF PASS mangerite_alt: 30 passed; not applicable: lock, frozen, levels, faults

``lock`` had no locked limits beside the clone, the configuration freezes
nothing, no macro is a hardened block and no fault is listed. ``record``
passed against trial r24's ``runs/signoff.csv``, ``rebuilt`` against the
committed views, and ``goals`` against the release's power window (22.47 to
23.07 mW) and its setup and hold floors (+0.2 and +0.05 ns).

Sign-off's DRC with the kit's extra rules, beside it, passed in 1,329 s. Every own check
and self-test passed:

- the floorplan, the spares on the placed and final databases and the clocks;
- scan shift through all 10 chains, 1,230 shift cycles;
- the four-state reset simulation;
- the stricter antenna reading, with 0 markers;
- the LEF, the Liberty views in both modes, the latency and the SDC;
- the ``PHOTONS`` saturation test;
- the trace comparison against commit 96ce50a, with every output equal at
  every clock edge of the 12 runs;
- the initial-state runs, 264 runs from zeros, ones and 20 random states;
- the gate reset cases, each of which failed as it must;
- the fill measurement and its self-test, with the same figures as on trial
  r24 (setup +0.395 to +0.301 ns, ``clk_core`` at 2.667 ns at most with fill).

Each self-test failed on its bad input, as it must. The FAIL lines in the
log are theirs.

``engine-compare`` compared the worst 100 endpoints of each check and
corner. The flow's slack was within 28 ps of sign-off's except at the slow
corner's setup, where the record port's paths read up to 52 ps better in the
flow (``u_rec.head_data[62]``, +0.837 against +0.785 ns).

Repeatability
-------------

Every database equals trial r24's byte for byte: ``synth.v`` (35c076d9),
``placed.odb`` (4275b8aa), ``cts.odb`` (5b51ccb4), ``grt.odb`` (2ace1f7e),
``route.odb`` (a721ab18), ``eco.odb`` (1cb5795c), ``final.odb`` (dc12b558),
``final.def`` (2855ecb7) and ``final.v`` (04c550bb), and so do the LEF and
every Liberty view. The two GDS files differ only in their 384 date records
(BGNLIB and BGNSTR), as every pair of GDS files of this flow does. With those
records blanked, both read d204de83. Trial r24 restarted from trial r23's
routed database, whose earlier stages equal release 1.3's up to global
placement.

Before and after
----------------

Release 1.3 is release run r22 (commit e23b02d), on the same RTL, bench
workload and outline.

=================================== ==================== ====================
Figure                              Release 1.3 (r22)    Release 1.4 (r25)
=================================== ==================== ====================
Setup, slow corner                  +0.424 ns            +0.395 ns
Hold, fast corner                   +0.070 ns            +0.071 ns
Power, typical corner               22.767 mW            22.771 mW
Leakage                             0.0112 mW            0.0113 mW
Placed cells                        45,868               46,951
Cell area                           803,291 um2          818,772 um2
Utilization                         53.04%               53.57%
``clk_core`` insertion              2.360 to 2.644 ns    2.359 to 2.640 ns
``clk_core`` skew                   0.284 ns             0.281 ns
``clk_cfg`` insertion               2.415 to 2.517 ns    2.440 to 2.517 ns
``clk_ts`` insertion                1.054 to 1.416 ns    1.052 to 1.362 ns
Gate band                           0.152 ns             0.159 ns
Gated share                         83.5%                83.5%
IR drop                             0.041%               0.037%
Worst slew, slow corner             0.529 ns             0.532 ns
Mutants                             27 of 30, 18 of 20   30 of 30, 18 of 20
Coverage, lines and branches        99.8%, 98.1%         99.8%, 98.1%
Spare groups                        none                 52, 1,040 cells
Worst flop to a spare group         --                   130.5 um
``clk_core`` insertion with fill    2.687 ns at most     2.667 ns at most
Setup with fill                     +0.399 ns            +0.301 ns
=================================== ==================== ====================

The worst setup path moved from the ``rec_ready`` port to
``u_seq.accumulate_set`` to ``u_fold.s1_rem[1]``, and worst hold to a scan
path that leaves the code memory gate's trimmed branch. The spares add
15,481 um2 of cell area against the 14,907 um2 that they take themselves,
because the legalized design around them is 574 um2 larger.

Not run here: a fill that meets the kit's density minimums (the platform's
fill leaves Metal1 to Metal5 at 25% to 32%), scan patterns, and any
metal-only fix on the spares.
