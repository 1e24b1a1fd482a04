Run r18: release 1.3 candidate with the read gate removed
=========================================================

Trial r18 is one clean clone of commit 07948db, which takes the AXI read
data and address off their gate after the gate-level failure of trial r17.
It ran ``make signoff-record`` at the pinned 7 threads from 09:01 UTC, alone
on the machine apart from one CI run. It reached its GDS in about 72 minutes.

The flow read +0.396 ns of setup and +0.058 ns of hold after its ECO stage.
The three worst setup paths start at ``u_corr.period_q`` (+0.396, +0.407 and
+0.429 ns) and the three worst hold paths start at the code port's address
and data registers (+0.058, +0.070 and +0.077 ns). The ECO's last route left
one gate over 90% of the antenna rule without a diode (``hold4804/A``), which
got one, and the route after it left none.

Sign-off (the record run, ``--record``) passed every gate-level run on both
netlists, so the race of run r17 is gone. It failed ``electrical`` on three
address pins of the code memory at the slow corner in both modes::

    fail slew/func/slow_1p08V_125C: 3 pins over; worst u_code.u_macro/A_ADDR[0] 0.6776 ns (at most 0.5952), u_code.u_macro/A_ADDR[3] 0.641 ns (at most 0.5952)

Trial r17 had passed there. The ECO stage gives a stronger driver to every
pin that its own extraction reads over 95% of a limit, and it did not list
these pins, so its reading and sign-off's differ on them. That is the next
fix, and release 1.3's layout and views change with it. The views of this
layout are committed, so that the next build can be compared with them.

Not run here: the own checks of ``make signoff``, the kit's extra DRC rules,
and a release run.
