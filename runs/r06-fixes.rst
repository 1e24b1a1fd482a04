Run r06: the trunk with its fixes
=================================

The layout of commit 712d38b, without its last two edits (the ECO's SRAM floor
and the pairing of synchronizer stages in the scan stitch), went through every
stage, the new clock ECO included, and ``signoff run`` in full took 33
minutes. The verdict was ``SIGNOFF FAIL`` with 23 checks passed. Every item
that r05 lost to the trunk script passed: equivalence, the RTL comparison,
structure, crossings, grid, parasitics, routing, LVS, DRC, power and IR drop
(fed at the 532 TopMetal2 crossing points). The read registers at their pins
cleared the ``B_DOUT`` capacitance, and the split tree tops cleared the fanout
items. What failed::

    FAIL  slack        fail hold/func/fast_1p32V_m40C: -0.06895 ns (at least 0), u_corr.code_mem_addr[2]$_DFFE_PP_/Q to u_code.u_macro/A_ADDR[2]; 12 of 12700 endpoints miss
    FAIL  bench        test=p2047: MISMATCH record_clear_start: set 62 got det 1 rec 1 edge 0 ovr 0 sat 0
    FAIL  gatesim      synth/test=p2047: fails from seed1, seed2, seed3, ones
    ERROR coverage, mutants (the failing bench run stops both)

The hold miss came from the clock ECO, which padded the ``u_code`` clock pin to
its lead target after hold repair had run: a later macro clock eats the hold
of its address inputs. The ECO now only lifts an SRAM pin that lies below
2.35 ns. The bench failure is a real correlator fault at P mod 4 = 1, found by
the new window-start sweep of the p2047 run; the RTL fix follows in r07.

The project's own scripts on this build: ``check-clocks`` (extracted) passed
every target but one, a flop of the middle ungated tap at 2.298 ns, because
the ECO's single round fell short there (a second ECO round now follows it).
The floorplan check and the scan shift simulation both found scan chain 2
broken after 687 flops. A reset synchronizer's first stage fell in chain 2
and its second stage in chain 3, and pairing them stitched the second stage
into both, so chain 3's connection replaced chain 2's. Second stages are now
left out of the stripes and follow their first stage.

================== ============ ============ =============================
Figure             r04          r05          r06
================== ============ ============ =============================
Setup WNS          +0.048 ns    +0.457 ns    +0.695 ns
Hold WNS           +0.020 ns    +0.009 ns    -0.069 ns (fast, into u_code)
Placed cells       44,966       44,068       44,156
Power              46.0 mW      not run      36.2 mW
IR drop            0.045% (1)   not run      0.046% (2)
Utilization final  57.9%        52.3%        52.4% (floorplan check)
clk_core latency   2.44-3.14 ns 2.01-2.33 ns 2.30-2.56 ns
clk_core skew      0.70 ns      0.32 ns      0.27 ns
clk_cfg latency    0.56-0.59 ns 2.34-2.36 ns 2.45-2.47 ns
Gate band spread   1.62 ns      0.09 ns      0.13 ns
DRC markers        0            not clean    0
================== ============ ============ =============================

(1) every TopMetal1 strap fed. (2) fed only at the TopMetal2 crossing points.
