Run r13: the PHOTONS ECO on release 1.1's layout
================================================

Release 1.2 adds the ``PHOTONS`` register (offset 0x050) as an ECO on the
routed release 1.1 database. The RTL, model and bench change is
``eco/photon_count.patch``, applied by make to a copy under
``build/mangerite_alt_photon_count/src`` and synthesized with the release's
own script. The start is ``build/mangerite_alt/eco.odb``, the routed and
repaired block before fill, so no filler has to be removed. Sign-off's frozen
check does not count fill: the release 1.1 layout against its own start read
``cells_added=0`` with every filler in place.

Estimate before the first ECO run
---------------------------------

``flow/eco_cones.py`` compared 20,828 points of the release netlist and the
patched one (register, clock gate and macro inputs and output ports, with
register outputs, ports, macro outputs and ties as cut points). 17,396 are
equal in structure, 3,398 were proved equal by a Yosys miter, and 34 differ:
the D pins of ``u_axi.s_axi_rdata[31:0]``, ``s_axi_bresp[1]`` and
``s_axi_rresp[1]``. The 96 flops of ``u_seq.photon_count``, ``photon_held``
and ``photons`` are new, and none was removed. The cones of the new and
changed registers hold 486 gates (80 a22oi, 73 mux2, 46 o21ai and smaller
counts of 19 other cells), which rebuild the whole read mux. From that delta::

    cells_added   = 486 cone gates + 96 new flops = 582
    cells_removed = 275 gates of the old cones that drive nothing once the 34 pins are reconnected
    nets_rerouted = 582 new nets + 262 start nets that gain a load
                    + 238 start nets that lose a load + 275 nets removed = 1,357

The estimate leaves out the scan, scan enable and clock leaf nets that each
new flop joins (up to 288 more) and the repair buffers. The ECO
configuration's goals are twice these figures: 1,164 cells added, 550
removed and 2,714 nets rerouted, with no start cell moved.

The netlist edit (``flow/eco_netlist.tcl``) applies the delta in 2 s and
sweeps exactly the 275 gates of the estimate (237 synthesized gates and 38
fanout buffers of the placement stage). Sign-off's equivalence check passed
on the edited database before any layout work (6 of 6 items, 6,344
registers), and failed, as it must, on a copy with two cone inputs swapped::

    2 of 6344 registers' next states differ: u_axi.s_axi_rdata[0], u_axi.s_axi_rdata[10]

Trial on release 1.1's r12 database
-----------------------------------

The first layout ECO ran on r12's routed database with a script that kept
one OpenROAD session from routing through every repair round. That session
read +0.288 ns of setup slack at the end, and sign-off (``signoff run`` of
``signoff/mangerite_alt_photon_count.toml``, no ``--release``) read::

    FAIL  slack   setup/func/slow_1p08V_125C: -0.11978 ns (at least 0),
          u_seq.photon_count[4]$_DFFE_PN0P_/Q to u_seq.photon_count[30]$_DFFE_PN0P_/D
    FAIL  frozen  fail placement: 275 changes: _58736_ (removed), ...
                  fail clock_tree: 114 changes: eco_pc_clock_leaf_0 (added), ...

A fresh session on the same layout and parasitics read the same -0.12 ns, so
the repaired session's timer was stale, and the repair had stopped on a figure
that was not there. The path is the incrementer's carry chain, 20 gates from
``photon_count[4]`` through x1 cells with 0.84 and 0.87 ns stages. Every repair
round and the fill now run in a session of their own (``flow/eco_photon_round.tcl``),
each on the saved layout and a new extraction. The frozen failures were the
expected changes, which the generated except list
(``signoff/mangerite_alt_photon_count.frozen.toml``) now names. Everything
else of that run passed, equivalence, LVS, DRC, gate-level simulation and
the bench included.

The flow is not bit-for-bit repeatable against r12
--------------------------------------------------

A clean checkout of this commit rebuilt release 1.1 (``make gds``, 10
threads) with the same stage stamps as r12, and got another layout: 4 flops of
the photon FIFO came out of placement mirrored the other way, and everything
after placement followed. Its setup and hold read +0.458 and +0.077 ns against
r12's +0.460 and +0.079. A third run of the placement stage alone, from the
same floorplan database, gave exactly the rebuild's placement, so today's
flow repeats itself, and r12's placement was the odd one. The cause was not
found. Because the hand-off SDC names the reference register's clock arrival,
the views of this rebuild differ from r12's in their text. The ECO of run r13
therefore starts from this rebuild, not from r12's database.

Run r13
-------

The ECO ran on the clean rebuild at 8 threads. Round 1 stopped at once on a
buffer that the limit repair wanted on a held start net::

    [ERROR RSZ-3003] insertBufferAfterDriver: Failed to insert buffer after driver for net set_read_data\[119\]

A held start net keeps the start's pins and wires, which sign-off passed, so
the limit repair now leaves held nets alone. The rounds were then run again
from the saved routed database (``eco_pc_route.odb``) with the fixed script;
the steps before them were not repeated, because their scripts and inputs did
not change. From the log::

    Start slack (extracted): setup 0.458 ns (slow), hold 0.077 ns (fast)
    ECO step placement  582 new cells placed, cells_moved 0, 875 nets changed by the edit (49 s)
    Scan chain 3 takes 63 new flops after u_seq.discarded\[18\]$_DFFE_PN0P_, 137 um of added wire
    Scan chain 4 takes 31 new flops after u_seq.accumulate_min_excess\[6\]$_DFFE_PN0P_, 137 um of added wire
    Scan chain 2 takes 2 new flops after u_seq.update_cycles\[11\]$_DFFE_PN0P_, 80 um of added wire
    Clock check before routing: clk_core 2.355 to 2.643 ns over 5714 pins, 0 outside 2.3 to 2.7 ns, skew 0.288 ns
    ECO step clock      30 flops on leaves with room, 17 leaf buffers, 1 pads (42 s)
    ECO step route      936 nets routed again or anew; 0 DRC markers (686 s)
    ECO check after route: setup -2.411 ns (slow), hold 0.059 ns (fast), 340 slew, 4 capacitance, 22 fanout
    ECO round 1: 78 cells added, 0 drivers strengthened, 0 diodes, 189 nets to route, 0 DRC markers (395 s)
    ECO check after round_1: setup -0.069 ns (slow), hold 0.059 ns (fast), 0 slew, 0 capacitance, 0 fanout
    ECO round 2: 0 cells added, 0 drivers strengthened, 0 diodes, 67 nets to route, 0 DRC markers (380 s)
    ECO check after round_2: setup 0.260 ns (slow), hold 0.057 ns (fast), 0 slew, 0 capacitance, 0 fanout
    ECO result: 696 cells added (fill aside), 275 removed, 1 resized, 0 moved, 55 start cells with changed connections, 1259 nets rerouted

The new flops sit on the ungated ``clk_core`` branch: 30 on existing leaves
with room under the fanout limit and 66 behind 17 new leaf buffers, each
driven from the parent of the nearest leaf. The 2.6 ns after the route is the
new reset and enable nets before buffering (104 loads on the core reset's
new branch), which round 1 buffered. The ECO took about 42 minutes against
about 56 for the flow from synthesis to GDS and views in r12.

Sign-off of the ECO layout
--------------------------

``signoff run signoff/mangerite_alt_photon_count.toml --record`` (not a
release run; about 30 minutes, the DRC with the kit's extra rules included)
passed 29 checks and failed one::

    FAIL  frozen   fail listed: 56 frozen.except names that match no change: _31774_, _31795_, ...
    PASS  drc      3 of 3 items passed, 1745 s
    PASS  goals    7 of 7 items passed, 0 s
    SIGNOFF FAIL mangerite_alt_photon_count (not signed off): 29 passed; failed: frozen

The except list had also named the 55 start cells that were only rewired and
the one that was resized in place, which sign-off does not count as a change
of placement or tree. The ECO now lists only swept cells, new flops and the
new clock cells (389 names), and ``signoff run ... --only frozen`` on the same
layout then passed::

    PASS  frozen   6 of 6 items passed, 48 s
    figures: cells_added=695 cells_removed=275 cells_resized=1 cells_moved=0 nets_rerouted=1538

Every goal holds: 695 cells added against 1,164, 275 removed against 550, no
start cell moved, and 1,538 nets rerouted against 2,714. The 113 cells above
the estimate's 582 are 17 leaf buffers, 1 clock pad, 17 scan enable buffers
and 78 repair buffers; the 181 nets above the estimate's count of routed nets
are the scan, scan enable, clock and repair nets that the estimate left out.
Equivalence with the patched netlist, the RTL check against the patched RTL,
the gate-level runs on both netlists, the bench, coverage and mutants of the
patched copy, LVS, DRC, IR drop and every timing check passed. ``rebuilt``
compared the views that this run's folder built with those committed from
it.

Own checks on the ECO layout, all from this run's folder: ``check-clocks``
(clk_core 2.359 to 2.650 ns, skew 0.291 ns, gate band 0.146 ns, gated share
84.7%), ``scan-shift-sim`` (chains 2, 3 and 4 at 703, 763 and 731 flops),
``check-floorplan`` (utilization 53.6%), ``xcheck-sim``, ``check-lef`` (the
LEF equals release 1.1's byte for byte), ``check-liberty`` (both modes),
``check-latency``, ``check-sdc``, ``photons-saturation`` and every self-test
passed. ``antenna-strict`` failed::

    Antenna: 8 markers on 2 gate shapes, worst ratio 200.5 (Ant.b_Metal4 at 1058.06,690.73), limit for this check 200

It stands in ``signoff/pending``. The kit's own deck and sign-off's antenna
check pass.

Before and after
----------------

=========================== ============================== ==============================
Item                        Release 1.1 (r12)              Release 1.2 ECO (r13)
=========================== ============================== ==============================
Setup slack, slow           +0.460 ns                      +0.260 ns (new counter's carry)
Hold slack, fast            +0.079 ns                      +0.057 ns
Synthesized cells           38,483                         38,857
Placed cells                44,903                         45,323
Cell area                   810,395 um2                    820,653 um2
Power, typical, workload    36.3 mW                        37.1 mW
IR drop                     0.046%                         0.05%
clk_core insertion          2.347 to 2.631 ns              2.359 to 2.650 ns
clk_core skew               0.284 ns                       0.291 ns
clk_cfg insertion, skew     2.467 to 2.488 ns, 0.020 ns    2.500 to 2.523 ns, 0.023 ns
clk_ts insertion, skew      0.603 to 0.756 ns, 0.153 ns    0.603 to 0.755 ns, 0.153 ns
Gate band, gated share      0.146 ns, 86.2%                0.146 ns, 84.7%
Cells added, removed        --                             695, 275 (1 resized, 0 moved)
Nets rerouted               --                             1,538
Run time                    56 min, synthesis to views     about 42 min ECO, 10 min views
=========================== ============================== ==============================

The r12 column is release 1.1's layout; the start of r13 was a rebuild of it,
which read +0.458 ns and +0.077 ns. The clock figures are ``check-clocks``
with the port driver.

Worst paths through the new logic
---------------------------------

From sign-off's endpoint tables (``timing/func/CORNER/sta.tsv`` of the run),
the three worst endpoints in the new or changed logic. Setup at the slow
corner::

    +0.260  u_ph_fifo.word_epoch/Q  -> u_seq.photon_count[30]/D
    +0.510  s_axi_araddr[2]         -> u_axi.s_axi_rdata[10]/D
    +0.549  u_seq.photon_count[4]/Q -> u_seq.photon_count[29]/D

Hold at the fast corner (scan inputs of the new or rewired flops)::

    +0.077  u_corr.code_mem_din[15]/Q -> u_seq.photons_lost/SCD
    +0.129  u_seq.photon_held[11]/Q   -> u_seq.photon_count[11]/SCD
    +0.136  u_seq.photons[31]/Q       -> u_seq.photons[30]/SCD

The block's worst hold path (+0.057 ns, ``u_corr.access_state[0]`` to
``u_seq.accumulate_code_sel[1]/SCD``) is a scan path between start flops.

Not run
-------

- The release run: one uninterrupted ``make signoff`` on a clean checkout of
  the release commit, with ``signoff run --release`` of both configurations.
  Release 1.2 is therefore not signed off.
- The repair rounds of this run were resumed from the saved routed database
  after the RSZ-3003 fix, and the except list was filtered by hand from the
  ECO's list with the rule that the script now applies. A run from the start
  with the committed scripts has not been made.
- The except list's names depend on the start: a rebuild whose placement
  differed again would sweep fanout buffers with other names.
