Run r02: trial netlist placed at 8.70 ns
========================================

The first placements of the full design (r01) missed the clock by up to
5.5 ns before any repair. We read the worst path of each unit at the slow
corner with ideal clocks:

- ``u_sf.others`` to ``u_sf.background_q``: -5.51 ns. The constant reciprocal
  multiply of the off-peak sum came out as a long carry chain.
- ``u_fold.r_set`` to ``u_fold.r_rem``: -3.56 ns. Two radix-4 reduction steps
  and the per-set period mux in one stage.
- ``u_corr.take_dist`` to ``u_corr.queue``: -1.69 ns, realigner control.
- ``u_seq.epoch_count`` to ``u_seq.accumulate_*``: -0.50 to -1.24 ns, the swap
  decision driving the enables of the latched settings.
- ``rec_ready`` to ``u_rec.records_lost``: -0.44 ns, against 4.14 ns of budget.

We fixed these in the RTL rather than in the flow: one reduction step per fold
stage (the search starts 13 cycles after the swap instead of 10), the
period-end compare registered a cycle ahead, and a record queue in which
``rec_ready`` reaches only the head register and the ring pointers. The
placement stage also gained scan replacement (before the grid), chains
stitched by placement after global placement, tie cells shared by eight
loads, and ``repair_timing -setup`` on placement parasitics.

======================= ============ ============
Figure                  Before (r01) After
======================= ============ ============
LANES                   24           24
WNS, slow corner (ns)   -4.59        +0.23
TNS (ns)                -146         0
Placed components       39,660       41,005
Scan flops              none         6,176 on 10 chains
Utilization             51%          54.3%
======================= ============ ============

The after column is build ``lead24`` of the flow at commit b0af614 with the
surface finder and correlator RTL of that time. ``signoff run --early`` on the
placed database passed lock, sdc, constrained and exceptions (PARTIAL, as an
early run always is), and the floorplan check passed every item, the scan
chains included. Timing here uses placement parasitics and ideal clocks; hold
is not judged before the clock tree.
