Run r27: release 1.4's layout built again on a new machine
==========================================================

The integration notes still gave release 1.3's layout (run r22) for the
block's supply drop, the clock port driver's offset, the example of a port
budget and the scan chain lengths, while the layout handed over is release
1.4's (run r25). The machine had been replaced and its build folder was
empty, so we built the layout again from commit a872384, whose flow, RTL and
constraints are commit c8b94f8's, and read those figures from it.

``make finish`` ran at the Makefile's pinned 7 threads from 06:27 to 08:53
UTC, beside the search timing runs of run r26 (up to 14 single-thread
simulations, so the machine was oversubscribed for the first hour). Then
``make build/mangerite_alt/final.v build/mangerite_alt/final.gds
supply-sources``, ``make check-clocks`` and ``signoff run
signoff/mangerite_alt.toml --only power,ir --out build/signoff/r27_ir`` ran
on the result.

Result
------

Every database equals release run r25's byte for byte (first eight hex
digits of the SHA-256 sums): ``synth.v`` 35c076d9, ``placed.odb`` 4275b8aa,
``cts.odb`` 5b51ccb4, ``grt.odb`` 2ace1f7e, ``route.odb`` a721ab18,
``eco.odb`` 1cb5795c, ``final.odb`` dc12b558, ``final.def`` 2855ecb7 and
``final.v`` 04c550bb. ``supply-sources`` rewrote
``signoff/mangerite_alt.sources.toml`` unchanged. So the figures below are
those of release 1.4's layout, and the integration notes name them by run
r25.

``make check-clocks``::

    PASS  insertion clk_core     2.359 to 2.640 ns, mean 2.544, 0 of 5715 pins (5698 flops, 17 SRAM) outside 2.3 to 2.7 ns
    PASS  insertion clk_cfg      2.440 to 2.517 ns, mean 2.473, 0 of 197 pins (197 flops, 0 SRAM) outside 2.3 to 2.7 ns
    PASS  insertion clk_ts       1.052 to 1.362 ns, mean 1.219, 0 of 447 pins (447 flops, 0 SRAM) outside at most 2.7 ns
    Clock check: all passed

Against the trunk table of run r25 (2.311, 2.390 and 0.932 ns for the
earliest sinks), the port driver adds 0.048 ns on ``clk_core``, 0.050 ns on
``clk_cfg`` and 0.120 ns on ``clk_ts``.

Sign-off's power and drop checks::

    PASS  power        5 of 5 items passed, 684 s
    PASS  ir           2 of 2 items passed, 917 s
    figures: power_mw=22.771

    drop/VSS  0.035167 % (at most 2.5), 0.422 mV at u_cg_hist0_trunk_1 (1050, 714.03)
    drop/VDD  0.037333 % (at most 2.5), 0.448 mV at clock_local_264104 (1030.54, 711.131)

Scan stitching in ``place.log`` gave the same chain lengths as release 1.3
(718, 712, 713, 712, 712, 712, 712 and 707 flops on the ``clk_core`` chains,
197 on ``clk_cfg`` and 447 on ``clk_ts``), with ``104 spare flops left off
the chains``.

=============================== ================ ================
Figure                          Release 1.3, r22 Release 1.4, r25
=============================== ================ ================
IR drop, VDD                    0.041%           0.037%
IR drop, VSS                    0.039%           0.035%
Mean ``clk_core`` arrival       2.568 ns         2.544 ns
``clk_core`` port driver        0.049 ns         0.048 ns
``clk_cfg`` port driver         0.049 ns         0.050 ns
``clk_ts`` port driver          0.118 ns         0.120 ns
Longest scan chain              718              718
=============================== ================ ================

The kit's density deck (``run_drc.py --density_only`` at 7 threads, 650 s)
on the unfilled ``final.gds``, read by ``flow/fill_density.py``, marked 13 of
37 rules, every one a minimum::

    Global density over the layout extent, 3010612 um2:
      Activ       33.28%
      GatPoly     23.46%
      Metal1      25.44%
      Metal2      14.58%
      Metal3      18.38%
      Metal4      14.47%
      Metal5      12.91%
      TopMetal1   10.41%
      TopMetal2    0.00%

The lowest 800 um windows read 20.79% on Metal1, 6.09% on Metal2, 8.73% on
Metal3, 3.76% on Metal4 and 8.32% on Metal5. Each of these figures is within
0.2 points of release 1.3's in the integration notes.

Not run
-------

The rest of sign-off, the own checks and the views were not run on this
build, and its GDS was not compared with run r25's.
