Run r24: the clock trim, and the trial of release 1.4
====================================================

Trial r23 left the code memory gate's branch at 2.679 ns, where fill would
take it past 2.7 ns (``runs/r23-spares.rst``). Commit ccf01e7 trims such a
branch in the ECO's electrical rounds. Only the ECO stage's scripts changed,
so trial r24 restarted from r23's routed database, at the pinned 7 threads,
from 18:32 UTC. Every database before the ECO is r23's byte for byte. It
reached its GDS at 18:59 UTC.

The trim
--------

The first electrical round, on the ECO's own extraction::

    Trim u_cg_code       latest 2.675 ns, earliest 2.499 ns: clock_pad_254329 from sg13g2_dlygate4sd2_1 to sg13g2_dlygate4sd1_1, about 0.09 ns earlier
    Trim u_seq.u_cg_search latest 2.622 ns, no pad can give back delay above 2.350 ns
    ECO electrical round 1: 8 drivers changed, 21 routed nets lost their wires

It also gave eight drivers their next size, as in r23, and repaired the hold
of two endpoints that the trim had taken under 0.07 ns. The second round
found no pin over 90% of a limit and no branch above 2.62 ns.

========================= ================ ================
Figure                    r23              r24
========================= ================ ================
``clk_core`` insertion    2.359 to 2.679   2.359 to 2.640
``clk_core`` skew         0.320            0.281
Latest flop               code_read[14]    u_sf.recip_sum[26]
Gate band                 0.159            0.159
Setup (sign-off)          +0.393           +0.395
Hold (sign-off, fast)     +0.082           +0.071
Power                     22.770 mW        22.771 mW
Cell area                 818,782 um2      818,772 um2
Utilization               53.57%           53.57%
========================= ================ ================

Hold is now set by a scan path that leaves the trimmed branch
(``u_corr.code_mem_din[2]`` to ``u_seq.search_phase[1]/SCD``), at +0.071 ns
against the +0.05 ns that release 1.4 keeps.

Sign-off and own checks
-----------------------

The record run (``signoff run --record``, 19:09 to 19:36 UTC) ended
``SIGNOFF PASS``, 30 checks passed, and renewed ``runs/signoff.csv``. DRC ran
with the kit's extra rules. Its bench was still the one before the bench's
new checks were merged, and it read 27 of 30 mutants. Sign-off's design,
bench, coverage and mutants checks on the merged bench
(``build/signoff/bench_check``) then read 30 of 30 and 18 of 20, with line and
branch coverage at 99.8% and 98.1%.

Every own check and self-test passed on this layout, one after another from
19:09 to 20:05 UTC: floorplan, spares on the placed and final databases (worst
reach 130.5 um, 0 of 1,040 spares moved), clocks, scan shift simulation (10
chains), stricter antenna reading (0 markers), LEF (equal to release 1.3's),
Liberty, latency and SDC, the four-state reset simulation, the ``PHOTONS``
saturation test, the trace comparison against 96ce50a, the 264
initial-state runs, the four gate reset cases and the fill measurement, each
with its self-test. The merged bench also passed sign-off's 24 gate-level runs
(``build/signoff/bench_record``, which renewed the bench and power rows of
``runs/signoff.csv`` with the same figures).

The fill measurement on this layout is in the integration notes (section
"Fill and density").
