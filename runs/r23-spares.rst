Run r23: spare cells in the base layers
=======================================

Trial r23 is the first build with the spare groups of release 1.4
(specification, section "Spare cells"). It ran from the working tree of
commit 48a6852 (placement with spares, supplies joined before the gates are
held) at the pinned 7 threads. Synthesis, floorplan, grid and global placement
equal release 1.3's byte for byte. Placement adds the groups after global
placement, and the stages after it are rebuilt.

Placement
---------

::

    Spares: 52 groups, 1040 cells, 14907 um2, rows 208.7 um apart
    Scan: 104 spare flops left off the chains
    Constraints: every endpoint constrained, 104 unclocked pins of spare flops left out

The first attempt stopped in placement with ``FLW-0003 1872 supply pins
unconnected``, every one on a spare gate or tie cell, because
``global_connect`` passes over dont_touch cells. The groups now get their
supplies before the gates are held. Placement then ended at +0.30 ns, as in
release 1.3, and 52.6% of the core (52.1% without spares). ``check-spares``
reads the worst flop 130.5 um from its nearest group (``u_corr.queue[3][63]``
to ``corr_14``), and the 1,040 spares have the same name, master and place
on the placed, tree and final databases.

Sign-off
--------

``signoff run`` (not a release run, since the committed views were release
1.3's) ran from 18:07 to 18:38 UTC and ended ``SIGNOFF PASS``, 31 checks
passed. Setup is +0.393 ns and hold +0.082 ns. LVS, equivalence, DRC, the
gate-level runs, electrical and IR drop (0.037%) passed with the spares in.
Power is 22.770 mW against release 1.3's 22.767 mW on the same workload, of
which leakage is 0.0113 mW (0.0112 mW in release 1.3). The cell area is
818,782 um2 on 46,957 placed cells, so utilization is 53.57% against the 53.6%
that the spares may take.

What failed
-----------

``check-clocks`` read ``clk_core`` at 2.359 to 2.679 ns. The latest flop is
``u_corr.code_read[14]``, behind the code memory's local gate, whose branch
read 2.503 to 2.679 ns::

    Branch u_cg_code       entry 1.348 ns,   70 flops 2.503 to 2.679 ns, 1 SRAM pins 2.580 to 2.580 ns

That is inside the 2.3 to 2.7 ns window, but the fill measurement on the r22
layout (``runs/r22-fill.rst``) took the latest ``clk_core`` flop 43 ps later,
which would put this layout's at about 2.72 ns once the chip fills it. The
ECO's last balance round had read the same branch at 2.424 to 2.602 ns. The
ECO times its own new pads on estimated wires, and once they are routed and
extracted the branch sits 0.08 ns later.

Commit ccf01e7 adds a clock trim to the ECO's electrical rounds, which read
the ECO's own extraction. A branch whose latest flop is above 2.62 ns gets the
next shorter delay cell in one pad ahead of its entry, as long as its earliest
flop stays above 2.35 ns, and the paths that leave it get hold repair at
0.07 ns. On a copy of this layout's ECO result the round swapped
``clock_pad_254329`` from ``sg13g2_dlygate4sd2_1`` to ``sg13g2_dlygate4sd1_1``,
which took the branch to 2.421 to 2.597 ns, and added 2 hold buffers. The
branch ``u_seq.u_cg_search`` read 2.625 ns and has no pad that could give
back delay, so it stays.

Not run on this layout: the own checks other than ``check-clocks`` and
``check-spares``, and the kit's extra DRC rules. Trial r24 carries them.
