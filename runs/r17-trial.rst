Run r17: first full build of release 1.3
========================================

Trial r17 is the first full implementation of release 1.3, from commit
2f3f78b (the gates of commit 09983e3 and the flow changes that came with
them). Two clean clones of that commit were built side by side on the same
machine, each at the pinned 7 threads, from 06:42 UTC: clone A ran ``make
signoff`` and clone B ran ``make gds``. Other jobs (mutant and gate-level
runs of 2 to 4 threads) ran beside them, so the machine's load stayed at 13
to 15 on its 15 cores.

Clone A's ``make signoff`` stopped after the views' first SDC of the shift
mode: ``views_sdc.tcl`` found the reset exception's new ends (the local
gates' enables) in no pattern entry (``FLW-0116 set_max_delay from 3 and to
966 objects (first u_axi.u_cg_engine.u_cell/GATE) matches no pattern
entry``). The pattern entry was extended in commit 32fd9df, the file was
copied into clone A, and ``make signoff`` was started again there. Every
stage before the views was reused, so the layout is that of commit 2f3f78b.

Repeatability
-------------

Placement gave two outcomes from one input in releases 1.1 and 1.2. The
cause is in ``optimize_mirroring``. It sorts its nets by their half
perimeter only, and nets of equal length keep the order of a hash map keyed
by their addresses, so the heap's layout decides which of two neighbouring
cells is mirrored (``u_ph_fifo.store[0][9]`` or ``store[10][9]`` on release
1.2's netlist). On release 1.2's saved database, a change of the allocator's
settings alone (``arena_max=1`` or ``top_pad``) flipped the outcome, and ten
unchanged runs split five and five. ``flow/place.tcl`` now runs the same
greedy pass in Tcl with ties taken by net id. On release 1.2's input it gave
the same database in 8 of 8 runs, 3 pairs of them side by side, equal to one
of the tool's two outcomes (HPWL 2,047,793.6 um, worst slack +0.21 ns), in
7.1 s against the tool's 0.8 s. Leaving the step out would have cost 1.75% of
wire length and 0.04 ns at placement.

The two clones of this run gave the same databases at every stage. Only the
GDS differs in its bytes, in the time stamps of its cell headers (1,540
bytes); KLayout's layout comparison finds the two equal.

=================== ============ ============
Database            Clone A      Clone B
=================== ============ ============
``synth.v``         744e6d00     744e6d00
``placed.odb``      638ab82c     638ab82c
``cts.odb``         d2723743     d2723743
``grt.odb``         117634f6     117634f6
``route.odb``       85bd8a5d     85bd8a5d
``eco.odb``         ddc5604e     ddc5604e
``final.odb``       836d030d     836d030d
``final.def``       46a2ea73     46a2ea73
=================== ============ ============

Clone B reached its GDS in 57 minutes.

Sign-off
--------

``signoff run --release`` ended ``SIGNOFF FAIL`` with 26 checks passed and
three failed:

- ``gatesim``: 22 of 24 runs pass. ``test=resets`` fails on the synthesized
  and on the final netlist from the random starts and from all ones (not from
  zeros). A read of ``PHOTONS`` after a reset does not complete, and a read
  response comes later with no read outstanding::

    249725.8 ns: MISMATCH photons_reset: read 18446744073709537314 cycles after the release: PHOTONS 3856254531 want 1204, done 0 resp 1
    317804.9 ns: MISMATCH axi_stray_response: rvalid high with no read outstanding

  The same bench passes on the RTL from zeros, ones and 20 random states
  (``make initial-states``), so a local gate behaves differently in the
  netlist. The cause is listed in ``signoff/pending`` until it is found.
- ``goals``: the pending row on ``power_mw`` had nothing left to hold.
- ``record``: ``runs/signoff.csv`` still holds release 1.1's figures.

Every other check passed: setup, hold and gating in both modes at every
corner, the clock targets, LVS, DRC, antennas, IR drop, equivalence,
coverage (99.8% lines, 98.1% branches) and mutants (27 of 30, 18 of 20).
Sign-off's DRC with the kit's extra rules, beside it, passed in 1,285 s.

Every own check and self-test of ``make signoff`` passed on this layout:
floorplan, clocks, scan shift through all 10 chains, the four-state reset
simulation, the stricter antenna reading (0 markers, 500 s), LEF, Liberty in
both modes, latency, SDC, the ``PHOTONS`` saturation test, the trace
comparison against commit 96ce50a and the initial-state runs (264 runs). The
LEF equals release 1.2's committed one byte for byte, so its pins, layers and
places are release 1.2's. ``engine-compare`` read the flow's slacks within
25 ps of sign-off's over the worst 100 endpoints.

Power
-----

Sign-off's ``power_mw`` is 22.44 mW against release 1.2's 37.10 mW (run r15),
39.5% less, on the same workload.

============= ============= =========
Class         Release 1.2   Trial r17
============= ============= =========
internal      29.39         17.12
switching     7.70          5.31
leakage       0.01          0.01
clock         13.34         6.48
sequential    20.74         13.04
combinational 2.06          1.96
macro         0.96          0.96
total         37.10         22.44
============= ============= =========

By unit (``make power-breakdown``, instance table of this run):

================ ======= ======= ======= ======= =======
Unit             Flops   Logic   Clock   Macros  Total
================ ======= ======= ======= ======= =======
u_corr              4.69    0.52    1.64    0.00    6.84
u_corr.g_lane       4.29    0.64    1.72    0.00    6.65
u_sf                1.60    0.02    0.69    0.00    2.31
u_ph_fifo           0.68    0.22    0.42    0.00    1.32
u_fold              0.84    0.17    0.31    0.00    1.32
u_hist_set          0.41    0.35    0.55    0.00    1.31
histogram SRAMs     0.00    0.00    0.00    0.93    0.93
u_seq               0.36    0.01    0.42    0.00    0.79
u_rec               0.11    0.00    0.30    0.00    0.42
clock_trunk         0.00    0.00    0.33    0.00    0.33
u_axi               0.07    0.03    0.10    0.00    0.20
u_code              0.00    0.00    0.00    0.03    0.03
all                13.04    1.96    6.48    0.96   22.44
================ ======= ======= ======= ======= =======

Each measure against its estimate of run r16. A unit's change mixes the
gates with the smaller clock buffers, so the split between them is an
estimate from the branches that got no new gate (``u_sf``, ``u_fold`` and
the histogram sets lost about 30% of their clock power).

==== ================================================ ======== =====================================
Rank Measure                                          Estimate What it gave
==== ================================================ ======== =====================================
1    ``u_code`` on ``u_cg_code``                      4.0 mW   correlator and lanes 18.99 to 13.49
                                                               mW with measure 5; ``u_cg_corr``
                                                               open 45.4% of the run, was 59.6%
2    Record queue and the sequencer's record register 2.6 mW   ``u_rec`` 2.58 to 0.42 mW
3    Result chain behind leaf gates                   2.3 mW   not built (specification, section
                                                               "Clock gating and power")
4    Photon FIFO words                                2.0 mW   ``u_ph_fifo`` 3.47 to 1.32 mW
5    Smaller clock buffers at the leaves              1.5 mW   about 30% of each branch's clock
                                                               power, about 3 mW in all
6    Sequencer banks                                  1.4 mW   ``u_seq`` 4.27 to 0.79 mW with the
                                                               record register of measure 2
7    AXI register file                                0.5 mW   ``u_axi`` 0.89 to 0.20 mW
8    ``repair_timing -recover_power``                 0.2 mW   combinational 2.06 to 1.96 mW
==== ================================================ ======== =====================================

Timing, clocks and area
-----------------------

============================ ======================= =======================
Figure                       Release 1.2 (r15)       Trial r17
============================ ======================= =======================
Setup, slow corner           +0.256 ns               +0.441 ns
Hold, fast corner            +0.057 ns               +0.077 ns
``clk_core`` insertion       2.360 to 2.656 ns       2.341 to 2.626 ns
``clk_core`` skew            0.297 ns                0.285 ns
``clk_cfg`` insertion        2.500 to 2.522 ns       2.433 to 2.592 ns
``clk_ts`` insertion         0.603 to 0.755 ns       1.111 to 1.411 ns
``clk_ts`` skew              0.153 ns                0.300 ns
Gate band                    0.146 ns                0.160 ns
Gated share                  84.7%                   83.5% (4,756 of 5,698)
Flops behind local gates     none                    825, outside the share
Placed cells                 45,336                  44,753
Cell area                    820,657 um2             794,130 um2
Utilization (final)          53.6%                   52.7%
IR drop                      0.046%                  0.051%
============================ ======================= =======================

The clock figures are ``check-clocks`` on the routed, extracted layout at
the slow corner with maximum RC. The three worst setup paths in the flow's
reading after the ECO stage all end in the discard counter
(``u_seq.discarded[1]`` to ``discarded[13]``, ``[10]`` and ``[16]``, +0.441
to +0.449 ns), and the worst hold paths are ``u_corr.code_mem_addr[4]`` to
``u_code`` (+0.078 ns), ``s_axi_awvalid`` to ``u_axi.s_axi_wready`` (+0.081
ns) and ``u_rec.slot_data[166]`` to ``slot_data[230]`` on the scan path
(+0.082 ns).

Not run here: the record run for ``runs/signoff.csv``, the views' commit and
``[[rebuilt]]``, and a release run from a clean checkout, all of which wait
for the gate-level fix.
