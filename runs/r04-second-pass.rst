Run r04: second pass to GDS and full sign-off
=============================================

The layout of commit 1107be3 (the fixes of r03: the tie net renamed at
stitching, repair on global-route parasitics, antenna rounds after detailed
route) went through every stage again, and ``signoff run`` in full took 26
minutes. The verdict was ``SIGNOFF FAIL`` with 27 checks passed and three
failed::

    FAIL  structure    fail constant_output: 2 constant outputs not listed ...: s_axi_bresp[0], s_axi_rresp[0]
    FAIL  electrical   fail capacitance/func/slow_1p08V_125C: 10 pins over; worst u_hist1_b3.u_macro/B_DOUT[9] 92.2 fF (at most 64)
                       fail fanout/func/slow_1p08V_125C: 1 pins over; worst _39467_/Y 16 (at most 8)
    ERROR record       runs/signoff.csv has no row for mangerite_alt

The two response bits are constant by protocol (OKAY or SLVERR only), so they
are now listed with that reason; the configuration with the entry was
validated but the full run has not been repeated. The capacitance and fanout
items and the record stand in ``signoff/pending``. Gate-level simulation,
equivalence and the RTL comparison, which failed in r03 on the aliased tie
net, all passed. Antenna repair took two rounds after detailed route (12
nets, then 0).

The project's own scripts on the same build: the floorplan check passed every
item (54.8% utilization at placement), the scan shift simulation passed all 10
chains (6,181 flops, 1,205 shift cycles), the four-state reset simulation
passed, and ``check-clocks`` on the routed database (extracted parasitics)
failed the clock targets, as the stock tree was expected to.

=================== ============ ============
Figure              r03          r04
=================== ============ ============
Setup WNS           +0.189 ns    +0.048 ns
Hold WNS            -0.091 ns    +0.020 ns
Antenna nets        12           0
Gatesim runs        21 of 24     24 of 24
DRC markers         0            0
Placed cells        44,828       44,966
Utilization (final) not recorded 57.9%
Power               46.0 mW      46.0 mW
clk_core latency    2.57-3.17 ns 2.44-3.14 ns
Gate band spread    1.49 ns      1.62 ns
=================== ============ ============

Not run: the stricter antenna deck that ``signoff help closing`` describes,
the kit's density rules, and IR drop at the chip's real feed points.
