Run r09: antenna diodes at the SRAM inputs
==========================================

Run r08 passed sign-off, but the kit's stricter antenna reading found two SRAM
inputs above the ratio of 220 that the kit's notes let stand (233.6 on
``u_hist1_b2`` and 222.6 on ``u_hist0_b2``). That reading counts a gate as
protected only by a diode on its own net, and the flow's antenna repair puts a
diode only where ``check_antennas`` sees a violation. The SRAMs' inputs are
long nets that end on the macro's Metal2 pins, so their ratio depends on how
each net happens to be routed (209.5 at worst in r07, 233.6 in r08).

The ECO stage now places an ``sg13g2_antennanp`` beside every SRAM input that
logic drives, in the row just outside the macro's halo, before the touched
nets are routed again. Inputs tied by tie cells get none. The ECO of the same
routed block (commit dba0fe8) added::

    ECO antenna: 348 diodes at SRAM inputs
    ECO repair: 510 cells added
    ECO: 497 routed nets changed, their wires removed
    Antenna round 1: 1 nets
    Antenna round 2: 0 nets

A diode lies at most 96 um from its pin after legalization, because the rows
beside the SRAM edges hold the read registers. OpenSTA counts the diodes as
loads, so two address nets that drive eight SRAM pins now read a fanout of 16
in the ECO's own report. Sign-off leaves antenna diodes out of the fanout
limit, and its electrical check passed.

``signoff run --record`` on r09 took 31 minutes and ended ``SIGNOFF PASS``
with 30 checks passed and nothing pending::

    SIGNOFF PASS mangerite_alt: 30 passed; not applicable: frozen, levels, faults, record

The stricter antenna reading on r09's GDS took 13 minutes and left one gate,
a standard cell in the band, at the rule's limit::

    Antenna: 8 markers on 2 gate shapes, worst ratio 200.1 (Ant.b_Metal4 at 1344.775,386.16), limit for this check 220

The worst paths of sign-off's reports are those of r08, with the hold slack
of the first 8 ps smaller::

    setup, func, slow:  rec_ready to u_rec.dropped$_DFF_PN0_, slack 0.526 ns, largest stage 0.926 ns at _47646_/Y
                        rec_ready to u_rec.lost_pending$_DFFE_PN0P_, slack 0.574 ns
                        rec_ready to u_rec.head_data[43]$_DFFE_PP_, slack 0.646 ns, largest stage 0.644 ns at hold4547/X
    hold, both modes, fast:
                        u_corr.code_mem_din[7]$_DFFE_PP_ to u_seq.search_period[10]$_DFFE_PP_, slack 0.086 ns
                        u_corr.code_mem_din[10]$_DFFE_PP_ to u_seq.search_start$_DFF_PN0_, slack 0.097 ns
                        u_corr.code_mem_din[15]$_DFFE_PP_ to u_seq.accumulate_min_excess[11]$_DFFE_PN0P_, slack 0.106 ns

``check-clocks`` on r09::

    PASS  insertion clk_core     2.352 to 2.644 ns, mean 2.561, 0 of 5618 pins (5601 flops, 17 SRAM) outside 2.3 to 2.7 ns
    PASS  skew clk_core          0.292 ns (at most 0.6)
    PASS  insertion clk_cfg      2.509 to 2.529 ns, mean 2.518, 0 of 197 pins (197 flops, 0 SRAM) outside 2.3 to 2.7 ns
    PASS  insertion clk_ts       0.597 to 0.746 ns, mean 0.732, 0 of 447 pins (447 flops, 0 SRAM) outside at most 2.7 ns
    PASS  gate band              0.605 to 0.751 ns, spread 0.147 ns (at most 0.3)
    PASS  gated share            86.2%, 4826 of 5601 clk_core flops behind a regional gate (at least 75%)

================== ============ ============
Figure             r08          r09
================== ============ ============
Setup WNS          +0.527 ns    +0.526 ns
Hold WNS           +0.094 ns    +0.086 ns
Placed cells       44,768       45,115
Cell area          811,411 um2  813,299 um2
Utilization final  53.3%        53.4%
Power              36.4 mW      36.4 mW
IR drop            0.039%       0.039%
Strict antenna     233.6        200.1
DRC markers        0            0
================== ============ ============

The other own checks ran on r09 in the release run, which rebuilt the same
flow from a clean checkout.
