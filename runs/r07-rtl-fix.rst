Run r07: realigner fix, trunk and clock ECO in one pass
=======================================================

The layout of commit 0c6641b (the realigner's queues one word deeper, the
ECO's SRAM floor and its second round, second synchronizer stages following
their first stage in the scan stitch) was rebuilt from synthesis to GDS in
29 minutes at 12 threads, and ``signoff run --record`` took 34
minutes. The verdict was ``SIGNOFF FAIL`` with 27 checks passed. The
bench, gate-level simulation of both netlists, coverage and mutants passed
again with the fix (27 of 30 and 18 of 20), and DRC, LVS, antennas, IR drop
(0.045% at the TopMetal2 crossing points) and power (36.3 mW) passed. The
third failure, ``record``, was only the pending row for the record, which the
run then wrote (19 figures in ``runs/signoff.csv``). What failed::

    FAIL  electrical   fail slew/func/slow_1p08V_125C: 2 pins over; worst u_hist1_b2.u_macro/B_ADDR[3] 0.6286 ns (at most 0.5952)
                       fail capacitance/func/slow_1p08V_125C: 5 pins over; worst u_hist_set1.read_data[56]$_DFF_P_/Q 317.8 fF (at most 300), _39869_/X 312.9 fF (at most 300)
    FAIL  slack        fail hold/func/fast_1p32V_m40C: -0.034768 ns (at least 0), u_corr.hist_clr_addr[18]$_DFF_P_/Q to u_hist1_b2.u_macro/A_ADDR[0]; 1 of 12828 endpoints miss

All three are small misses on the routed block that no repair saw: repair
last ran on global-route parasitics, and the clock ECO moved the set 1 banks'
clocks after it. They stand in ``signoff/pending``. The planned fix is a
repair step inside the ECO stage on the extracted parasitics (slew,
capacitance, then hold with a margin), with the touched nets routed again.

The project's own scripts on the same layout all passed. ``check-clocks``
with extracted parasitics::

    PASS  insertion clk_core     2.386 to 2.669 ns, mean 2.590, 0 of 5618 pins (5601 flops, 17 SRAM) outside 2.3 to 2.7 ns
    PASS  skew clk_core          0.283 ns (at most 0.6)
    PASS  insertion clk_cfg      2.475 to 2.497 ns, mean 2.482, 0 of 197 pins (197 flops, 0 SRAM) outside 2.3 to 2.7 ns
    PASS  insertion clk_ts       0.695 to 0.716 ns, mean 0.706, 0 of 447 pins (447 flops, 0 SRAM) outside at most 2.7 ns
    PASS  gate band              0.608 to 0.753 ns, spread 0.145 ns (at most 0.3)
    PASS  gated share            86.2%, 4826 of 5601 clk_core flops behind a regional gate (at least 75%)

The floorplan check passed every item (52.4% utilization in the final
layout, all 6,245 scan flops on their chains), the scan shift simulation
passed all 10 chains (1,218 shift cycles), and the four-state reset
simulation passed. Each self-test caught its bad input. The scan self-test's
bad input had to move from the first flop's scan pin to the new input buffer
of ``scan_in[3]``.

================== ============ ============ ============
Figure             r05          r06          r07
================== ============ ============ ============
Setup WNS          +0.457 ns    +0.695 ns    +0.399 ns
Hold WNS           +0.009 ns    -0.069 ns    -0.035 ns
Placed cells       44,068       44,156       44,556
Utilization final  52.3%        52.4%        52.4%
Power              not run      36.2 mW      36.3 mW
IR drop            not run      0.046%       0.045%
clk_core latency   2.01-2.33 ns 2.30-2.56 ns 2.39-2.67 ns
clk_core skew      0.32 ns      0.27 ns      0.28 ns
clk_cfg latency    2.34-2.36 ns 2.45-2.47 ns 2.48-2.50 ns
Gate band spread   0.09 ns      0.13 ns      0.15 ns
DRC markers        not clean    0            0
================== ============ ============ ============

Not run: the stricter antenna deck of ``signoff help closing``, the kit's
density rules, and static timing of the hand-off views, which the Makefile
does not build yet.
