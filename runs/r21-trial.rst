Run r21: a tie cell for each SRAM input
=======================================

Trial r19's layout failed the stricter antenna reading on a tie net that
joined several BIST inputs of ``u_hist0_b2`` on Metal2 (``runs/r19-trial.rst``).
Commit c545f2e gives every SRAM input that a tie cell drives a tie cell of
its own, placed at the pin and legalized with the other cells, so no wire
joins two SRAM pins. Other tie loads keep one tie cell for each eight
neighbours. The change is in the placement stage, so trial r21 is a full
build: one clean clone of commit c545f2e, at the pinned 7 threads, from 12:47
UTC, with the trial r19 own checks still running beside it. It reached its
GDS in 52 minutes.

What the change did
-------------------

- Placement: ``sg13g2_tielo`` drives 1,055 loads from 1,055 cells (every one
  an SRAM input), and ``sg13g2_tiehi`` 5,556 loads from 905 cells. The placed
  cell area grew by 7,505 um2, to 52% of the core, and the placement's worst
  slack (+0.30 ns) did not move.
- Routing ended at -0.02 ns in the flow's reading. The ECO stage took it to
  +0.440 ns of setup and +0.070 ns of hold, with 28 clock pads, 348 SRAM
  diodes, 24 gate diodes and 505 repair cells. Electrical round 1 gave seven
  drivers their next size, and round 2 found no pin over 90% of a limit.

Sign-off
--------

The record run (``make signoff-record``, from 13:39 UTC) renewed
``runs/signoff.csv`` and ended ``SIGNOFF FAIL``. 28 checks passed, and only
``rebuilt`` failed, because the committed views were still trial r19's.
Commit e23b02d brings this layout's views in.

- Setup at the slow corner is +0.424 ns (``rec_ready`` to
  ``u_rec.head_data[63]``), and hold at the fast corner is +0.070 ns.
- ``electrical``: the worst slew is 0.529 ns against 0.595
  (``u_hist1_b0.u_macro/A_DIN[5]``), and the worst capacitance is 269.1 fF
  against 300.
- DRC passed in 1,534 s. LVS, antennas, IR drop (0.041%) and the 24
  gate-level runs also passed.
- Power is 22.77 mW on 45,868 placed cells (803,291 um2, 53.0%).

Own checks
----------

The stricter antenna reading ran beside the record run and reads 0 markers.
The other 23 own checks and self-tests of ``make signoff`` then passed, one
after another, from 13:48 to 14:10 UTC. They include the clocks:

- ``clk_core`` 2.360 to 2.644 ns, skew 0.284 ns;
- ``clk_cfg`` 2.415 to 2.517 ns;
- ``clk_ts`` 1.054 to 1.416 ns;
- gate band 0.152 ns, gated share 83.5%.

They also include the trace comparison against commit 96ce50a, the
initial-state runs and the LEF check. The LEF equals release 1.2's.

Not run here: the kit's extra DRC rules, which the release run carries.
