Run r19: the ECO's electrical rounds on trial r18's routed database
===================================================================

Trial r18 failed sign-off's electrical check on three inputs of the code
memory at the slow corner (``u_code.u_macro/A_ADDR[0]`` 0.678 ns,
``A_ADDR[3]`` 0.641 ns, ``A_WEN`` 0.618 ns, against 0.595 ns). The ECO
stage had read ``A_ADDR[0]`` at 0.42 ns on the extraction of the routed
database. Its driver is ``wire3458``, a ``sg13g2_buf_1`` about 280 um from
the macro. The ECO then puts a diode at every SRAM input that logic drives
and routes those nets again, and the new route of this net took it from
38 to 65 fF (its resistance from 232 to 395 ohm in ``eco_slow.spef``).
Nothing read slew again after that last route.

Commit 65d4608 adds electrical rounds after the ECO
(``flow/eco_electrical.tcl``, review row DR-36). Each round reads the
result's own extraction. The driver of every pin over 90% of a slew or
capacitance limit gets the next drive strength, its net is routed again, and
the next round reads a new extraction. A fourth round that still finds a pin
stops the stage. The ECO's shared procedures moved to ``flow/eco_lib.tcl``,
so the antenna pin lookup is written once.

How it ran
----------

Trial r19 is a clean clone of commit 65d4608 with a copy of trial r18's
build folder. The content stamps of synthesis to routing matched, so only
the ECO stage and everything after it ran again, at the pinned 7 threads,
from 11:05 UTC.

- The ECO stage's first part (``flow/eco.tcl``, now on the shared
  procedures) gave an ``eco.odb`` equal byte for byte to trial r18's
  (md5 0886e71e).
- Electrical round 1 found 25 pins over 90%: the code memory's
  ``A_ADDR[0]``, ``A_ADDR[3]``, ``A_WEN``, ``A_MEN`` and ``A_BM[0..15]``,
  one histogram address pin and four ``and2_1`` outputs. It swapped 11
  drivers to their next size (``buf_1`` to ``buf_2``, ``and2_1`` to
  ``and2_2``, ``a21o_1`` to ``a21o_2``) and routed 27 nets again. One
  antenna repair followed, and no gate was left over 90% of the antenna
  rule without a diode.
- Round 2 found no pin over 90%.
- The same round 1, run alone in a scratch folder on trial r18's
  ``eco.odb``, gave the same database (md5 58d05de4). Round 2 found nothing
  there either.

The flow read +0.397 ns of setup and +0.059 ns of hold after the stage, and
no slew, capacitance or fanout violation of its own except fanout. The
flow's report counts the SRAM diodes as fanout, so it lists
``fanout3448/X`` and ``fanout3449/X`` at 16. Sign-off counts diodes as
capacitance, not as fanout, and reads 8 of 8 for both.

Sign-off
--------

The record run (``make signoff-record``, from 11:43 UTC) renewed
``runs/signoff.csv`` and ended ``SIGNOFF FAIL``, with 27 checks passed and
two failed. Both failures were expected and are removed in commit 9292a34:

- ``electrical`` (19 of 20 items): every slew, capacitance and fanout item
  passes. The worst slew at the slow corner is now 0.524 ns
  (``u_hist0_b0.u_macro/A_DIN[5]``), and the worst capacitance is 268.4 fF.
  The item that failed was the pending row on this check, which had
  nothing left to hold.
- ``rebuilt``: the committed views were still trial r18's, and they differ
  in the ``scan_out[7]`` arcs and two setup constraints.

Every other check passed:

- slack in both modes at every corner (+0.388 ns setup at the slow corner,
  +0.059 ns hold at the fast one), clocks, gatesim on both netlists (24 of
  24);
- LVS, DRC (1,812 s), antennas and IR drop (0.041%);
- coverage (99.84% lines, 98.12% branches) and mutants (27 of 30, 18 of
  20).

Power is 22.78 mW, against 22.44 mW in trial r17 and 37.10 mW in release
1.2. The 44,846 placed cells cover 796,077 um2 (52.8%).

Own checks on this layout
-------------------------

The own checks and self-tests of ``make signoff`` then ran one after another
on this layout (12:22 to 12:54 UTC). All passed except one:

- ``antenna-strict`` failed with 12 markers on 2 gate shapes, worst ratio
  231.3 on Metal2 inside ``u_hist0_b2`` (at 1,422.73, 177 um), against the
  check's 200. The gate's Metal2 piece, merged from the layout, covers
  46.3 um2, from inside the macro up to y = 245.0 um. It joins the macro's
  own Metal2 behind several BIST inputs with the Metal2 of tie net
  ``_62922__28_net``, on which one ``sg13g2_tielo`` drives several BIST and
  enable pins of that macro. The ECO gives diodes only to SRAM inputs that
  logic drives, so that piece had none. Trial r18's route of the same nets
  is the same, so the fault came with the routing of r18, not with the
  electrical rounds. Trial r17's routing passed (0 markers).

The kit's extra DRC rules did not run on this layout.

Run r20, the first release attempt
----------------------------------

A clean clone of commit 9292a34 ran ``make signoff`` from 12:22 UTC, beside
the own checks above. Its synthesis, placed and clock-tree databases equalled
trial r18's byte for byte. It was stopped during routing once
``antenna-strict`` had failed on trial r19's layout, which the release would
have rebuilt. Commit c545f2e gives each SRAM input that a tie cell drives a
tie cell of its own (``flow/fanout.tcl``), so that no wire joins two SRAM pins.
