Run r10: release 1.0 from a clean checkout
==========================================

Commit dba0fe8 was cloned into an empty folder, with an empty build folder
and an empty home, and ``make signoff`` ran there at 10 threads. It took
1 hour 37 minutes and ended with exit status 0::

    SIGNOFF PASS mangerite_alt: 31 passed; not applicable: frozen, levels, faults
    Elapsed (wall clock) time (h:mm:ss or m:ss): 1:37:27

========================================= =========
Step                                      Minutes
========================================= =========
Synthesis to GDS, ECO included            67
Supply feed points, congestion map, views 5
``signoff run --release``                 12
The project's own checks and self-tests   14
========================================= =========

Sign-off's ``rebuilt`` check found the nine committed views (LEF, six Liberty
files, two SDC) equal to the ones just built, and ``record`` found the 21
main figures within 2% of ``runs/signoff.csv``. The flow repeated itself
exactly. Synthesis, placement, the routing stage's log and the ECO's counts
(10 clock pads, 348 diodes, 510 cells, 497 rerouted nets) equal those of
run r09, built from the same commit in the working build, and so does every
figure below. The DRC check took 8 minutes here against 29 in r09, because
in a release of over 10,000 cells sign-off leaves the kit's extra rules out,
as its note says::

    note: the kit's extra rules were not run: this is a release of over 10,000 cells
    note: density was not checked

================== ==================================================
Figure             r10
================== ==================================================
Setup WNS          +0.526 ns (func, slow)
Hold WNS           +0.086 ns (func and shift, fast)
Placed cells       45,115
Cell area          813,299 um2
Die                2,118.24 x 1,421.28 um, 3,010,612 um2
Utilization        53.4% final, 51.9% placed
Power              36.4 mW (functional workload, typical corner)
IR drop            0.039% per rail
DRC, LVS           0 markers, clean
Coverage           99.8% lines, 98.4% branches
Mutants            28 of 30, 18 of 20
================== ==================================================

Every own check passed on the release's layout::

    PASS  insertion clk_core     2.352 to 2.644 ns, mean 2.561, 0 of 5618 pins (5601 flops, 17 SRAM) outside 2.3 to 2.7 ns
    PASS  skew clk_core          0.292 ns (at most 0.6)
    PASS  insertion clk_cfg      2.509 to 2.529 ns, mean 2.518, 0 of 197 pins (197 flops, 0 SRAM) outside 2.3 to 2.7 ns
    PASS  insertion clk_ts       0.597 to 0.746 ns, mean 0.732, 0 of 447 pins (447 flops, 0 SRAM) outside at most 2.7 ns
    PASS  gate band              0.605 to 0.751 ns, spread 0.147 ns (at most 0.3)
    PASS  gated share            86.2%, 4826 of 5601 clk_core flops behind a regional gate (at least 75%)
    Scan shift: all 10 chains passed, 1218 shift cycles
    Antenna: 8 markers on 2 gate shapes, worst ratio 200.1 (Ant.b_Metal4 at 1344.775,386.16), limit for this check 220
    LEF check: all passed
    Liberty check: all passed

The floorplan check and the four-state reset simulation passed every item,
and each self-test caught its bad input. Not run: the kit's density rules
and its extra DRC rules (left out by sign-off in a release of this size).
