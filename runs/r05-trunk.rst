Run r05: first pass with the planned clock trunk
================================================

The layout of commit a1f2348 replaced the stock clock tree by our own
``clk_core`` trunk (port, channel, hub, one branch per regional gate, three
taps for the ungated flops, one tap for ``clk_cfg``), padded on placement and
then on global-route parasitics. The outline now allows 15% for the tree,
hold and repair cells. ``signoff run`` took 27 minutes and ended ``SIGNOFF
FAIL`` with 16 checks passed. Most failures had two causes in our own trunk
script, not in the design::

    ERROR equiv        yosys: ERROR: Cannot add cell `\clk_cfg_tap_1' because a signal with the same name was already created
    FAIL  grid         fail connected/VSS: 36 pins and shapes are cut off: u_cg_corr.u_cell/VSS, u_cg_hist1.u_cell/VSS, u_cg_sf.u_cell/VSS ...
    FAIL  routing      fail shorts: 1 shorts: VDD to VSS on Metal1 at 1064.160 676.620 um
    FAIL  drc          fail rule/NW.a: 12 of 'Min. NWell width = 0.62' at (1064.13, 678.51) ...
    FAIL  parasitics   fail slow_1p08V_125C: 63 of 43880 loaded nets have no or partial parasitics: clk_core_trunk_1, ...
    FAIL  electrical   fail port_buffers: 160 ports meet logic with no buffer or pad between: rec_data[0], ...
                       fail capacitance/func/slow_1p08V_125C: 6 pins over; worst u_hist_set1.read_data[55]$_DFF_P_/Q 341.6 fF (at most 300), u_hist1_b3.u_macro/B_DOUT[9] 86.99 fF (at most 64)
                       fail fanout/func/slow_1p08V_125C: 3 pins over; worst clkbuf_0_clk_cfg_tap_2/X 16 (at most 8), clkbuf_0_clk_core_west_3/X 16 (at most 8)

Diagnosis and fixes, in the next pass:

- Each trunk buffer and its output net had the same name, which a Verilog
  netlist can't hold, so every check that reads the final netlist stopped
  (equiv, rtl, structure, crossings, gatesim, power, ir) and the SPEF names
  did not match (parasitics). The nets are now named ``<chain>_net_<n>``.
- The three gates in MX rows were placed by their origin, which for a flipped
  cell is its top edge, so they sat half a row low across the rails (grid,
  routing, LVS short, all DRC markers). Cells are now placed by their lower
  left corner.
- The read registers were never held at their pins. The guides of the earlier
  runs were regions without groups, which the placer ignores (every ``u_seq``
  flop was outside its guide), and a region of one flop makes the placer
  diverge (GPL-0304). The read registers are now fixed in the two rows at each
  data pin before global placement, the unit guides are gone, and the gates
  and their enable flops are placed after global placement at the centre of
  their placed sinks.
- The tree builder's top buffer of three small trees drove 16 loads. Such
  nets are now split into groups of at most eight behind one buffer each.
- No port had a buffer of its own. ``buffer_ports`` now puts one on every
  data port, and ``repair_design`` runs again on global-route parasitics.

The clocks, from ``check-clocks`` on the routed database with extracted
parasitics, came out of the window by about 0.3 ns on the low side while
every other clock target passed. The global-route estimates were 0.2 to
0.3 ns slower than the extraction, so a clock ECO stage now pads each branch
once more from the extracted parasitics and routes only the touched nets.

================== ============ =============================
Figure             r04          r05
================== ============ =============================
Setup WNS          +0.048 ns    +0.457 ns
Hold WNS           +0.020 ns    +0.009 ns (fast corner)
Placed cells       44,966       44,068
Utilization final  57.9%        52.3%
clk_core latency   2.44-3.14 ns 2.01-2.33 ns (2.07-2.64 at global route)
clk_core skew      0.70 ns      0.32 ns
clk_cfg latency    0.56-0.59 ns 2.34-2.36 ns
Gate band spread   1.62 ns      0.09 ns
Gated share        86.0%        86.0%
================== ============ =============================

Not judged in this run because the netlist could not be read: gate-level
simulation of the final netlist, equivalence, crossings, power and IR drop.
The scan shift and four-state simulations were not run on this layout.
