Run r14: the ECO's diode rule on start nets
===========================================

Run r13's ECO layout read 200.5 against 200 in the stricter antenna reading
(``make antenna-strict``), on two gate shapes of one cell at (1058.06,
690.73). This run found the cause and tried the fix on the same start, the
clean rebuild of release 1.1 that r13 used, before the release run.

The cause
---------

The cell is ``hold4425`` (``sg13g2_dlygate4sd3_1``), a hold cell of release
1.1's ECO stage, on the start net ``code_mem_addr[7]``, which the PHOTONS ECO
does not touch. ``check_antennas -verbose`` on the start database
(``build/mangerite_alt/eco_antenna.rpt`` of the rebuild) puts its pin at
196.63 of 200 on Metal4, and a second one, ``hold4461/A``, at 188.38. Both are
over the 90% share at which release 1.1's ECO stage gives a gate a diode, but
that stage reads the share before its last route and afterwards only counts
what is left (``ECO antenna: 2 gates still over 90% of the rule`` in the
rebuild's log; r12's layout had 1 such gate, and its stricter reading had no
marker).

The stricter reading of the rebuild's own ``final.gds`` (the deck that
``make antenna-strict`` builds, run by hand on the rebuild's folder, 862 s)
gave the same marker::

    Antenna: 8 markers on 2 gate shapes, worst ratio 200.5 (Ant.b_Metal4 at 1058.06,690.73), limit for this check 200

So a rebuild of release 1.1 fails ``antenna-strict`` by itself. Release 1.1's
stage scripts stay unchanged under the ECO rules, so the rebuild keeps this
reading, and it stands in ``signoff/pending``.

The PHOTONS ECO gave diodes only to gates on nets that it routed again. Its
rounds also left their verbose antenna reports empty: each round read its
report and then counted violations with a plain ``check_antennas``, which
empties the file that the last ``-report_file`` named. The reports had been
read before that, so r13's rounds decided on real readings, but nothing of
them was left to look at.

The fix
-------

``flow/eco_photon_common.tcl`` now gives a diode to every gate over 90% of
the rule whose net has none, start nets included, and stops the round with
an error when a verbose report names no gate pin. ``flow/eco_photon_round.tcl``
counts first and reads the report after, so the last report stays.

The trial
---------

``make eco-photon-count`` at 5 threads in a clean clone of commit 2a7cbe2,
with the rebuild's release 1.1 folder copied in (its stamps matched, so only
the ECO stage ran). From the log::

    ECO check after route: setup -2.411 ns (slow), hold 0.059 ns (fast), 340 slew, 4 capacitance, 22 fanout, 0 antenna violations, 2 gates without a diode over 90% of the antenna rule
    ECO round 1: 80 cells added, 0 drivers strengthened, 2 diodes, 191 nets to route, 0 DRC markers (459 s)
    ECO check after round_1: setup -0.045 ns (slow), hold 0.059 ns (fast), 0 slew, 0 capacitance, 0 fanout, 0 antenna violations, 0 gates without a diode over 90% of the antenna rule
    ECO check after round_2: setup 0.256 ns (slow), hold 0.057 ns (fast), 0 slew, 0 capacitance, 0 fanout, 0 antenna violations, 0 gates without a diode over 90% of the antenna rule
    ECO result: 698 cells added (fill aside), 275 removed, 1 resized, 0 moved, 55 start cells with changed connections, 1263 nets rerouted
    ECO result: run time 37 minutes

The stricter reading of this ECO layout (623 s)::

    Antenna: 0 markers on 0 gate shapes, worst ratio 0.0 (- at -), limit for this check 200

``signoff run signoff/mangerite_alt_photon_count.toml --only frozen`` on it
passed (6 of 6 items, ``cells_added=695 cells_removed=275 cells_resized=1
cells_moved=0 nets_rerouted=1542``), with the committed except list, which the
trial's ECO generated again unchanged (389 names).

Not run
-------

Only the ECO stage, the stricter antenna reading and the frozen check ran on
this trial. Its full sign-off and the other own checks ran in the release
run, on that run's own rebuild.
