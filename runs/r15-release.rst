Run r15: release 1.2 from a clean checkout
==========================================

Release 1.2 is commit a2ce80c. It was cloned into an empty folder with an
empty build folder, and one ``make signoff`` ran there at the Makefile's
thread counts (10 for release 1.1's flow and sign-off, 8 for the ECO), from
01:22:49 UTC. Nothing was pulled into the clone and nothing was run by hand
in it. The committed views came from trial r14, an earlier build of the same
ECO inputs on the same start.

Attempts before this one
------------------------

Each attempt began in a new empty folder from a clean clone, and each was
stopped by hand.

1. Commit 2a7cbe2 (the ECO's diode fix of run r14), from 22:49 UTC. Stopped
   after 67 minutes, in the ECO's routing, because trial r14 had shown by
   then that the ECO layout with the new diodes builds views that differ from
   the committed ones (r13's): 36 lines of each SDC (the reference register
   and its arrival, 0.5 ps apart) and up to 1.2 ps in the Liberty tables. The
   SDC views are compared exactly, so ``rebuilt`` would have failed. Release
   1.1's sign-off had passed its first 26 checks when it was stopped. The
   trial's views were committed as a2ce80c.
2. Commit a2ce80c, from 23:57 UTC. Stopped after 85 minutes, because its
   release 1.1 placement differed from every earlier rebuild. Its log equals
   the others' line for line up to the last step of the placement stage,
   ``optimize_mirroring``: the same 17,568 cells were counted as mirrored,
   but the wire length after it read 2,047,794.5 um against 2,047,793.6 um,
   and everything after placement differed (an extra antenna diode at
   routing, for one). That attempt had in fact rebuilt release 1.1's layout
   of run r12: its ``placed.odb`` and ``final.def`` equal r12's byte for
   byte, and r12's placement log reads the same 2,047,794.5 um. The ECO's
   start was therefore not the rebuild on which the committed views were
   made, and its layout and views would have differed from them. During that placement another
   OpenROAD job (the figure scripts of trial r14, 4 threads) ran beside it.
   Two runs of the placement stage alone on an otherwise quiet machine, from
   that attempt's own ``pdn.odb``, then gave the usual database
   (``placed.odb`` equal to that of r13's rebuild, attempt 1 and this run).
   Whether the load caused it was not tested further. This run was started
   with nothing else running on the machine, and its placed, clock-tree,
   routed and start databases were each compared with r13's rebuild as they
   appeared: all four are equal byte for byte.

Release 1.1 in this run
-----------------------

Synthesis to release 1.1's GDS took 44 minutes (01:23 to 02:07 UTC), and its
views followed. The rebuild is the same one as in r13 and r14: its placed,
clock-tree, routed and ECO databases equal theirs byte for byte, at +0.458 ns
of setup and +0.077 ns of hold where r12's layout reads +0.460 and +0.079.
``signoff run signoff/mangerite_alt.toml --release`` passed::

    SIGNOFF PASS mangerite_alt: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

(``lock`` reads ``../shared/lock``, which the clone does not have beside it.)
Its figures: 44,913 placed cells, 810,592 um2 of cells, 36.3 mW, 0.046% IR
drop, coverage 99.8% and 98.4%, mutants 28 of 30 and 18 of 20. Every own
check and self-test of the project passed on it except one::

    Antenna: 8 markers on 2 gate shapes, worst ratio 200.5 (Ant.b_Metal4 at 1058.06,690.73), limit for this check 200
    antenna: ratio 200.5 is above 200
    antenna-strict: FAIL

This is ``hold4425/A``, which release 1.1's last route leaves at 196.6 of 200
in ``check_antennas`` (run r14, review row DR-29). Release 1.1's scripts stay
unchanged, so it stands in ``signoff/pending``, and it makes ``make
signoff`` exit with an error at its end. r12's layout has no such marker.

The ECO
-------

The ECO ran beside release 1.1's sign-off at 8 threads. Its layout equals
trial r14's byte for byte (``final.odb`` and ``final.def``). From its log::

    Start slack (extracted): setup 0.458 ns (slow), hold 0.077 ns (fast)
    ECO step placement  582 new cells placed, cells_moved 0, 875 nets changed by the edit (43 s)
    ECO step scan       96 flops swapped and stitched, 9 on tree nets with room, 17 new scan_en buffers (6 s)
    Clock check before routing: clk_core 2.355 to 2.643 ns over 5714 pins, 0 outside 2.3 to 2.7 ns, skew 0.288 ns; new flops 2.397 to 2.620 ns
    ECO step clock      30 flops on leaves with room, 17 leaf buffers, 1 pads (34 s)
    ECO step route      936 nets routed again or anew; 0 DRC markers (626 s)
    ECO check after route: setup -2.411 ns (slow), hold 0.059 ns (fast), 340 slew, 4 capacitance, 22 fanout, 0 antenna violations, 2 gates without a diode over 90% of the antenna rule
    ECO round 1: 80 cells added, 0 drivers strengthened, 2 diodes, 191 nets to route, 0 DRC markers (349 s)
    ECO check after round_1: setup -0.045 ns (slow), hold 0.059 ns (fast), 0 slew, 0 capacitance, 0 fanout, 0 antenna violations, 0 gates without a diode over 90% of the antenna rule
    ECO round 2: 0 cells added, 0 drivers strengthened, 0 diodes, 76 nets to route, 0 DRC markers (340 s)
    ECO check after round_2: setup 0.256 ns (slow), hold 0.057 ns (fast), 0 slew, 0 capacitance, 0 fanout, 0 antenna violations, 0 gates without a diode over 90% of the antenna rule
    ECO result: 698 cells added (fill aside), 275 removed, 1 resized, 0 moved, 55 start cells with changed connections, 1263 nets rerouted
    ECO result: run time 29 minutes

The layout ECO took 29 minutes against 44 for release 1.1's flow from
synthesis to GDS in the same run (both without views).

Sign-off of release 1.2
-----------------------

``signoff run signoff/mangerite_alt_photon_count.toml --release`` passed::

    PASS  rebuilt      19 of 19 items passed, 2 s
    PASS  frozen       6 of 6 items passed, 156 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS mangerite_alt_photon_count: 31 passed; not applicable: lock, levels, faults

``rebuilt`` found the committed LEF, twelve Liberty files and six SDC files
equal to those that this run built from its ECO layout (the Liberty figures
within sign-off's 1%). ``frozen`` read ``cells_added=695 cells_removed=275
cells_resized=1 cells_moved=0 nets_rerouted=1542``, inside the goals of
1,164, 550, 0 and 2,714, and ``record`` found the main figures within 2% of
``runs/signoff.csv`` (r13's). Setup is +0.256 ns and hold +0.057 ns,
coverage 99.8% of lines and 98.5% of branches, mutants 28 of 30 and 18 of
20 with the same four survivors as release 1.1, 37.1 mW and 0.046% IR drop.
Equivalence with the patched netlist, the RTL check against the patched RTL,
the gate-level runs, LVS, DRC and every timing and electrical check passed.

Every own check and self-test passed on the ECO layout, in this run's
folder: ``check-floorplan`` (utilization 53.6%), ``check-clocks``
(``clk_core`` 2.360 to 2.656 ns, skew 0.297 ns, gate band 0.146 ns, gated
share 84.7%; ``clk_cfg`` 2.500 to 2.522 ns; ``clk_ts`` 0.603 to 0.755 ns),
``scan-shift-sim`` (all 10 chains, chains 2, 3 and 4 at 703, 763 and 731
flops), ``xcheck-sim``, ``antenna-strict`` (``Antenna: 0 markers on 0 gate
shapes``), ``check-lef``, ``check-liberty`` (both modes, 416 slacks compared
at each corner, within 6 ps), ``check-latency``, ``check-sdc`` (14,078
endpoints, within 0.042 ps) and ``photons-saturation`` (83 checks, 3
records). Sign-off's DRC with the kit's extra rules, run beside it, passed::

    PASS  drc          3 of 3 items passed, 1445 s

The whole ``make signoff`` took 7,525 s (01:22:49 to 03:28:15 UTC) and ended::

    make: *** [Makefile:188: signoff] Error 1

because of release 1.1's ``antenna-strict`` above, the only failure in its
log.

Before and after
----------------

=========================== ============================ ============================ ============================
Item                        Release 1.1 (r12's layout)   Release 1.1 rebuilt (r15)    Release 1.2 (r15)
=========================== ============================ ============================ ============================
Setup slack, slow           +0.460 ns                    +0.458 ns                    +0.256 ns
Hold slack, fast            +0.079 ns                    +0.077 ns                    +0.057 ns
Synthesized cells           38,483                       38,483                       38,857
Placed cells                44,903                       44,913                       45,336
Cell area                   810,395 um2                  810,592 um2                  820,657 um2
Power, typical, workload    36.3 mW                      36.3 mW                      37.1 mW
IR drop                     0.046%                       0.046%                       0.046%
clk_core insertion          2.347 to 2.631 ns            2.355 to 2.643 ns            2.360 to 2.656 ns
clk_core skew               0.284 ns                     0.288 ns                     0.297 ns
clk_cfg insertion, skew     2.467 to 2.488 ns, 0.020 ns  2.470 to 2.489 ns, 0.020 ns  2.500 to 2.522 ns, 0.022 ns
clk_ts insertion, skew      0.603 to 0.756 ns, 0.153 ns  0.603 to 0.756 ns, 0.153 ns  0.603 to 0.755 ns, 0.153 ns
Gate band, gated share      0.146 ns, 86.2%              0.146 ns, 86.2%              0.146 ns, 84.7%
Cells added, removed        --                           --                           695, 275 (1 resized, 0 moved)
Nets rerouted               --                           --                           1,542
Run time                    56 min, synthesis to views   44 min, synthesis to GDS     29 min, the layout ECO
=========================== ============================ ============================ ============================

The clock figures are ``check-clocks`` with the port driver. The r12 column is
from runs ``r12-release.rst`` and ``r13-eco.rst``; the other two are from
this run.

Worst paths through the new logic
---------------------------------

From sign-off's endpoint tables of this run (``timing/func/CORNER/sta.tsv``,
one worst path an endpoint), the three worst endpoints among the new
registers (``u_seq.photon_count``, ``photon_held`` and ``photons``) and the
changed ones (``u_axi.s_axi_rdata``, ``s_axi_rresp``, ``s_axi_bresp``). Setup
at the slow corner::

    +0.256  u_ph_fifo.word_epoch/Q  -> u_seq.photon_count[30]/D
    +0.509  s_axi_araddr[2]         -> u_axi.s_axi_rdata[10]/D
    +0.535  s_axi_araddr[8]         -> u_axi.s_axi_rdata[15]/D

Hold at the fast corner (scan inputs of the new flops)::

    +0.128  u_seq.photon_held[11]/Q -> u_seq.photon_count[11]/SCD
    +0.134  u_seq.photons[31]/Q     -> u_seq.photons[30]/SCD
    +0.136  u_seq.photons[23]/Q     -> u_seq.photons[25]/SCD

The block's worst hold path (+0.057 ns, ``u_corr.access_state[0]`` to
``u_seq.accumulate_code_sel[1]/SCD``) is a scan path between start flops, as
in r13.

Not run
-------

- ``make signoff-record`` was not run. After the release run, ``signoff run
  signoff/mangerite_alt_photon_count.toml --record`` ran by itself in the
  same clone on the same ECO layout (``SIGNOFF PASS mangerite_alt_photon_count:
  30 passed; not applicable: lock, levels, faults, record``, the DRC with the
  kit's extra rules in 1,742 s) and renewed the ECO's rows of
  ``runs/signoff.csv``. Release 1.1's rows were not renewed; they are from
  the same rebuild (r13's record run).
- Whether load on the machine decides which placement comes out was not
  tested beyond the two quiet reruns of attempt 2's placement.
- The own checks ran once on each layout, in this run. Release 1.1's rebuild
  fails ``antenna-strict`` (above), so ``make signoff`` exited with an error
  at its end although both sign-off runs passed.
- The ECO's estimate and its derivation are in ``r13-eco.rst``; they were
  not derived again, since the patched synthesis and the start are the same.
