Run r16: power breakdown of release 1.2
=======================================

Release 1.3 must draw at least 10% less than release 1.2 on the same workload,
so we first took release 1.2's power apart. Nothing was built for this record.
It reads sign-off's power and activity reports of the ECO layout in release
run r15 (commit a2ce80c), whose build was still at hand, through
``flow/power_breakdown.py``. The units come from the floorplan picture's map
(``flow/unit_map.tcl`` on the same layout), which names a cell after its
register's hierarchy or, for logic and clock buffers, after the units of its
nearest loads. Figures are at the typical corner on the bench's workload run,
with the activity that sign-off simulated on the final netlist (25,139
``clk_core`` cycles).

Sign-off's ``power_mw`` is 37.10 mW. The target is 33.4 mW, so 3.7 mW has to
go.

By class
--------

============= ========
Class         mW
============= ========
internal         29.39
switching         7.70
leakage           0.01
clock            13.34
sequential       20.74
combinational     2.06
macro             0.96
============= ========

The first three rows and the last four split the same 37.10 mW in two ways.
The flops (sequential, 6,338 scan flops) and the clock tree (clock) carry 34.1
of the 37.1 mW. Logic and the SRAMs are small: the histogram banks take about
0.12 mW each on this workload.

By unit and cell group
----------------------

================ ======= ======= ======= ======= =======
Unit             Flops   Logic   Clock   Macros  Total
================ ======= ======= ======= ======= =======
u_corr              5.91    0.54    3.11    0.00    9.56
u_corr.g_lane       5.60    0.61    3.22    0.00    9.43
u_seq               2.29    0.02    1.95    0.00    4.27
u_ph_fifo           1.90    0.26    1.31    0.00    3.47
u_sf                1.63    0.02    1.01    0.00    2.66
u_rec               1.69    0.00    0.89    0.00    2.58
u_hist_set          0.42    0.42    0.65    0.00    1.48
u_fold              0.84    0.17    0.46    0.00    1.47
histogram SRAMs     0.00    0.00    0.00    0.93    0.93
u_axi               0.47    0.03    0.39    0.00    0.89
clock_trunk         0.00    0.00    0.34    0.00    0.34
u_code              0.00    0.00    0.00    0.03    0.03
all                20.74    2.06   13.34    0.96   37.10
================ ======= ======= ======= ======= =======

Clock means the tree's buffers, pads and gates, counted in the unit that they
clock. The antenna diodes (456 cells, 2 nW in all) have no unit and are left
out.

SRAM accesses
-------------

Counts are each enable's share of the window times the ``clk_core`` cycles.

============ ======= =======
SRAM         Reads   Writes
============ ======= =======
u_hist0_b0      6667    2053
u_hist0_b1      6600    1986
u_hist0_b2      6647    2033
u_hist0_b3      6638    2024
u_hist1_b0      6934    2320
u_hist1_b1      6875    2261
u_hist1_b2      6915    2301
u_hist1_b3      6996    2382
u_code          2826     512
============ ======= =======

Every search read is consumed, and the code memory is read only when the chip
queue has room, so there is little to save at the macros.

The loads that hold most of the time
------------------------------------

Four loads are clocked far more often than they change. The figures are the
instance table's, with each load's share of its unit's clock buffers.

- The correlator's regional gate ``u_cg_corr`` is open for 59.6% of the run
  (its enable's share), while the searches take 45.3% (two updates of 5,700
  cycles). The rest is the 512 AXI code writes of the workload, since a
  pending code access opens the gate for ``u_code``. Every one of them clocks
  the whole correlator (3,641 flops at 11.5 mW and 6.3 mW of its tree at that
  duty).
- The lanes' result chain (672 flops, 2.0 mW, and about 1.2 mW of leaf
  buffers) shifts in every cycle of a search, but carries results for only 25
  of every 512 cycles.
- The photon FIFO's store (400 flops on the ungated ``clk_ts``, 1.45 mW, with
  about 1.1 mW of its tree) is written one word at a time, in about 42% of
  the ``clk_ts`` cycles of the workload.
- The record queue (``slot_data`` and ``head_data``, 320 flops, 1.57 mW) and
  the sequencer's record register (63 flops, 0.30 mW) load a record twice in
  the workload, on the ungated ``clk_core``.

The clock tree's cells are all ``sg13g2_buf_8``. The 482 leaf buffers under
``u_cg_corr``, with about 7.5 flops each, take 4.29 mW.

Measures, ranked
----------------

Each estimate is the load's power times the share of cycles that a gate would
remove, with its share of the tree. The gates' own power is not taken off.

==== ====================================================== ========
Rank Measure                                                Estimate
==== ====================================================== ========
1    ``u_code`` on a gate of its own, ``u_cg_corr`` no      4.0 mW
     longer opened for code accesses
2    Record queue slots, head and the sequencer's record    2.6 mW
     register behind gates enabled by their loads
3    Result chain behind leaf gates, open for the copy and  2.3 mW
     scan-out steps
4    Photon FIFO words behind gates enabled by their write  2.0 mW
     select
5    Smaller clock buffers at the leaves, sized for slew    1.5 mW
     and fanout
6    Sequencer banks that load at the swap, behind gates    1.4 mW
7    AXI register file behind gates enabled by its writes   0.5 mW
8    ``repair_timing -recover_power`` above the closing     0.2 mW
     margin
==== ====================================================== ========

The estimates add up to 14.5 mW, against 3.7 mW needed. The first four are
enough on their own, so the full build starts with measures 1, 2, 4, 6 and 7
in the RTL and 8 in the flow, and takes 3 and 5 where the clock budget
allows. The later run records give what each one gave.
