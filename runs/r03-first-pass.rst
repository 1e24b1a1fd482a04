Run r03: first pass to GDS and full sign-off
============================================

We took the netlist of commit 0eed4fe through every stage to GDS with the stock
clock tree and ran ``signoff run`` in full on it (build ``pass2``; the sign-off
ran in a clean clone with the built files copied in). The command took 23
minutes, most of it DRC.

The verdict was ``SIGNOFF FAIL``, with 22 checks passed and gatesim, equiv,
rtl, structure, antenna, slack, electrical and record failed. DRC (0 markers),
LVS, routing (0 router violations), crossings, coverage (99.3% of lines,
97.8% of branches), mutants (26 of 30, 18 of 20 in control), power, IR drop
and every timing check but hold passed. Lines from the report::

    FAIL  structure    fail drivers: 1 nets with drivers that can fight ...: s_axi_bresp[0]
    FAIL  equiv        fail outputs: 2 of 106 outputs differ from the synthesised netlist: s_axi_bresp[0], s_axi_rresp[0]
    FAIL  gatesim      fail final/test=repeat: ... MISMATCH record: set 1 got ... signal 74 ..., want ... signal 100
    FAIL  antenna      fail nets: 12 nets break an antenna rule: _25808_ on Metal2 at fanout3423/A (ratio 219.02, at most 200.00)
    FAIL  slack        fail hold/func/fast_1p32V_m40C: -0.090657 ns ..., u_corr.code_mem_din[14]$_DFFE_PP_/Q to u_code.u_macro/A_DIN[14]
    FAIL  electrical   fail capacitance/func/slow_1p08V_125C: 9 pins over; worst u_hist1_b3.u_macro/B_DOUT[9] 92.2 fF (at most 64)

The gate-level, equivalence and structure failures had one cause. The
synthesized netlist drives every constant port from one tie net, which Yosys
names after the first port on it, ``scan_out[0]``. Stitching moved the port
``scan_out[0]`` to the last flop of chain 0 and left the tie net with its old
name, so the written netlist read the tie net as that port and shorted
``s_axi_bresp[0]``, ``s_axi_rresp[0]`` and the chain's last flop, a histogram
read register, to the tie. The stitching stage now renames such a net.

The other fixes in the next run: antenna repair and detailed route repeated
until ``check_antennas`` is clean, setup and hold repair on global-route
parasitics with a 0.1 ns hold margin (the SRAM inputs need up to 1 ns of
hold), and an ``[[allow]]`` for the eight AXI input bits that no register
reads. The record check needs a first ``--record`` run.

Still open after this run, and not yet fixed:

- The clock tree is the stock one: ``clk_core`` insertion delay 2.57 to
  3.17 ns, ``clk_cfg`` 0.63 ns, gate band spread 1.49 ns (``check-clocks`` on
  the tree database). The planned trunk is not built.
- ``B_DOUT`` of some north-row banks carries up to 92 fF against 64 fF,
  because repair placed some read registers behind wire buffers away from the
  pin edge.
- One net with a fanout of 16.
- The IR drop (0.04%) was taken with the grid fed over all its top straps,
  not at the chip's TopMetal2 crossings.

=============== ===============
Figure          r03
=============== ===============
Setup WNS       +0.189 ns
Hold WNS        -0.091 ns (fast)
DRC markers     0
Router markers  0
Placed cells    44,828
Core            2,035.7 x 1,357.0 um
Power           46.0 mW
IR drop         0.04% (all straps fed)
=============== ===============
