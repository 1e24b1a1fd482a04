Mangerite-ALT integration notes
===============================

Mangerite-ALT is the coded photon-counting altimeter processor of one lidar
beam, a flat IHP SG13G2 block that the chip places three times, each between
its beam's timestamp front end (west) and the science formatter (east). These
notes give the chip team what it needs to place, feed, clock and test the
block. Every figure names the run whose layout it comes from. The layout
handed over is release 1.4's (commit c8b94f8), built by release run r25. It
is release 1.3's design with spare cells in the base layers, and its pins,
outline, supply straps and LEF are those of releases 1.1 to 1.3.

Pins
----

The clocks, the resets, the AXI4-Lite port and the scan ports leave the north
edge over the block's channel, the photon port and ``clk_ts`` the west edge and
the record port the east edge. The south edge has no pins. The table below is
read from the layout, and the LEF view has the exact shapes.

.. include:: pin_map.rst

Sign-off times every port with a sg13g2_buf_4 driving each input and 20 fF on
each output, clocks included, and every data port has a buffer of its own
inside the block. A driver or load far from these needs the ports timed again
with the Liberty views.

Supply
------

The supply pins are the block's vertical TopMetal1 straps in the table above.
The chip must cross them with horizontal TopMetal2 straps, VDD and VSS
alternating, each net every 151.2 um, and join each strap to every TopMetal1
strap of its own net where they cross. The straps must lie at these heights
(centres, from the lower left corner of the die):

====== ==================================== =====
Net    y (um)                               Count
====== ==================================== =====
VDD    49.14 + n x 151.2, n = 0 to 8         9
VSS    124.74 + n x 151.2, n = 0 to 8        9
====== ==================================== =====

The static IR drop analysis of sign-off feeds the block at exactly these
crossings (252 points on each net), so what it measures is the
block's own share of the drop. The drops of the block and of the chip's grid
add, and together they must stay within the specification's 2.5% per rail.
On the layout of run r25 the block draws 22.77 mW at the typical corner in
the functional workload (release 1.2: 37.10 mW in run r15), and its own drop
is 0.037% on VDD and 0.035% on VSS. That leaves 2.46% per rail for the chip's
grid from its supply to the crossings. Other strap heights or a
wider pitch would raise the block's share, and the analysis must then be run
again with the new feed points.

Routing over the block
----------------------

Metal1 to Metal5 are the block's signal layers and Metal5 also holds its grid.
TopMetal1 carries the block's supply straps. The chip must not route on any of
these layers over the block. TopMetal2 is the chip's, and besides the supply
straps above it may carry chip signals across the block. The signal pins are
on Metal2 (north) and Metal3 (west and east) at the die edge.

Fill and density
----------------

The block's GDS has no fill. The chip fills the whole die in one pass over the
merged GDS, the block included, on every layer from Activ to TopMetal2, and the
kit's density rules are met and checked there. The LEF obstructs Metal1 to
Metal5 over the whole outline for routing only, so it does not keep fill out.
The block has no fill keep-out shapes, and its fill may also go over the
SRAMs.

The kit's density deck (``run_drc.py --density_only``) on the block's GDS of
the r22 layout found no layer over a maximum, and GatPoly (23.6% against
15%) already meets its rule. The other layers are under their minimums.
Beside them are the figures of a filled copy of the same layout, with the
flow platform's fill on Metal1 to Metal5 and TopMetal1 (see below):

============ ========== ========= =========== ===============================
Layer        Global min Block     Filled copy Lowest 800 um window (min 25%)
============ ========== ========= =========== ===============================
Activ        35%        33.2%     33.2%       passes
Metal1       35%        25.3%     26.8%       20.6%, filled 21.1%
Metal2       35%        14.6%     25.0%       6.1%, filled 14.3%
Metal3       35%        18.4%     29.0%       8.7%, filled 18.2%
Metal4       35%        14.5%     30.5%       3.7%, filled 19.2%
Metal5       35%        12.9%     32.3%       8.3%, filled 24.6%
TopMetal1    25%        10.4%     39.9%
TopMetal2    25%        0%        0%
============ ========== ========= =========== ===============================

On the release 1.4 layout (run r25) the block's GDS and the filled copy read
within 0.2 points of these figures on every layer, and again no layer is
over a maximum.

Fill adds capacitance to our wires. We measured what it takes on the release
1.4 layout (trial r24, ``make fill-measure``, repeated with the same figures
in release run r25) by putting the flow platform's
fill (``density_fill`` with its rules) into a copy of the final database. The
extraction does not read fill objects, so the copy holds the fill shapes as
a grounded net, which both the flow's extraction and the sign-off command
see. The total wire capacitance rose by 4.5% (420.7 to 439.7 pF at the slow
corner). The sign-off command timed the copy in both modes at every corner,
and the clock figures are the project's clock check at the slow corner:

================================ ================ ================ ==========
Figure (ns)                      Without fill     With fill        Target
================================ ================ ================ ==========
Setup, slow corner               +0.395           +0.301           +0.2
Hold, fast corner                +0.071           +0.078           +0.05
Hold, slow corner                +0.244           +0.221           +0.05
``clk_core`` insertion           2.359 to 2.640   2.384 to 2.667   2.3 to 2.7
``clk_core`` skew                0.281            0.283            0.6
``clk_ts`` insertion             1.052 to 1.362   1.083 to 1.435   2.7
Gate band                        0.159            0.164            0.3
================================ ================ ================ ==========

So fill takes 95 ps of setup slack, most of it on the worst path's long
wire (``u_seq.accumulate_set`` to ``u_fold.s1_rem[1]``), and leaves 33 ps of
``clk_core`` insertion under 2.7 ns. The Liberty views are of the block
without fill. With fill, their clock tree paths grow by up to 57 ps at the
slow corner (``clk_core`` 2.592 to 2.619 ns at its latest pin, ``clk_ts``
1.241 to 1.298 ns), 31 ps at the typical and 17 ps at the fast corner, and
the top should allow for that in its clock balance. Every target still holds,
so nothing here calls for fill in the block's own GDS. On release 1.3's
layout the same measurement took 24 ps of setup and left 13 ps of insertion
(``runs/r22-fill.rst``). Trial r23, before the ECO's clock trim (review row
DR-37), had its latest ``clk_core`` flop at 2.679 ns, which fill would have
taken past 2.7 ns.

Note that the figures are an estimate, not a bound. Grounded fill reads more
capacitance than the chip's floating fill. But the platform's rules leave
Metal1 to Metal5 under the kit's 35%, so the chip's fill will put more metal
over the block than the copy holds.

Clocks
------

``clk_core`` (8.70 ns) and ``clk_cfg`` (17.40 ns) come from one root, and
their rising edges must be aligned at the two ports, because the block times
the paths between them with one ``clk_core`` cycle each way from aligned edges.
The specification sets their insertion delay to every flop and SRAM clock pin
at 2.3 to 2.7 ns at the slow corner, so that the top can match the block to
its neighbours. ``clk_ts`` (10.00 ns) is forwarded by the front end with the
photon data and is asynchronous to the other two. Its tree is kept short,
because the photon budget counts from its pin. In scan shift all three clocks
run at 20 MHz.

The top balances each clock port of the block as one sink whose insertion
delay is the mean arrival at our flops (the mean in the first table below, for
each corner). The port budgets count from that same mean, so the block's
latency cancels, and the neighbours' registers must be clocked at that mean.
``clk_ts`` is not balanced into the chip's tree. The top must instead keep
``clk_ts`` and ``ph_*`` together from the front end to our pins, within the
photon port's budget.

.. include:: trunk_figures.rst

Note that the slow column uses the slow corner's parasitics, whose wire
capacitance is 12% above nominal, as the clock ECO and the project's clock
check do. The figures count from the clock port itself. The port is given the
edge of a sg13g2_buf_4 but not its delay, because the top's own driver belongs
to the top's tree. The Liberty views state each clock port's insertion delay
as its minimum and maximum clock tree path, which the top reads when it
balances the block. They come from the same arrivals, so each is the earliest
or the latest sink of its clock in the table above, flops and SRAM clock pins
together. The regional gates' clock pins are sinks in neither. ``make
check-latency`` holds the rising-edge paths of every clock pin in every view,
late and early, to the table within 1 ps, which is the table's rounding.

``make check-clocks`` judges the specification's insertion window with the
SDC's sg13g2_buf_4 driving each clock port, as sign-off times the block, so
it reads the driver's own delay on top of the table. On the layout of run r25
at the slow corner this is 0.048 ns for ``clk_core``, 0.050 ns for
``clk_cfg`` and 0.120 ns for ``clk_ts``. The earliest ``clk_core`` flop is at
2.311 ns in the table and at 2.359 ns in ``make check-clocks``, and the
specification's 2.3 ns applies to the second, with the driver. The offset is nearly the same at every sink of a
clock, so the skew is unchanged to 1 ps. In the block's own constraints the
port budgets count from the clock edge at one of our registers, so they are
not moved by it either.

In run r09 the ``clk_core`` view gave 2.278 ns as its minimum path, where the
table gave 2.352 ns. The table then counted the port driver's delay, which
was 0.048 ns of the gap. The other 0.026 ns came from the kit's own cell
Liberty (revision 0.1.4), which both then read. Its pin capacitance ranges
make OpenSTA's minimum analysis faster than its maximum analysis. The view
takes the minimum, where the table took the midpoint of the two. The flow
platform's Liberty has one capacitance per pin, so both analyses now give the
same arrival.

Port budgets
------------

Each budget is the delay outside the block, as the SDC gives it. Setup
uncertainty is 3% of the clock's period and hold uncertainty 0.05 ns.

================================ ========= ============== ============== ======================================
Ports                            Clock     Input (ns)     Output (ns)    Counted from
================================ ========= ============== ============== ======================================
``ph_*``                         clk_ts    0.4 to 4.5                    the ``clk_ts`` edge at our pin
``rec_ready``                    clk_core  0 to 4.3                      the mean ``clk_core`` arrival at our
                                                                         flops
``rec_valid``, ``rec_data``      clk_core                 0 to 3.9       the mean ``clk_core`` arrival
``s_axi_*``                      clk_cfg   0 to 9.5       0 to 9.5       the mean ``clk_cfg`` arrival
``scan_in``, ``scan_out`` 0 to 7 clk_core  0 to 4.35      0 to 4.35      the mean ``clk_core`` arrival
``scan_in``, ``scan_out`` 8      clk_cfg   0 to 8.70      0 to 8.70      the mean ``clk_cfg`` arrival
``scan_in``, ``scan_out`` 9      clk_ts    0 to 5.00      0 to 5.00      the mean ``clk_ts`` arrival
================================ ========= ============== ============== ======================================

For example, at the slow corner of run r25 a ``clk_core`` edge reaches our
flops at 2.544 ns on average after the edge at the driver's input, and the formatter's registers must be clocked at
that time too. ``rec_data`` must then reach our pin within 8.70 - 3.9 - 0.261
= 4.54 ns of that edge, and the path on to the formatter's register has the
remaining 3.9 ns. The scan ports carry no data in functional use, so they get
half their chain's clock period. In scan shift every port, ``ph_*`` included,
has 10 ns against the mean arrival of its clock at the tester's 50 ns period.

The resets are asynchronous and have no budget at the top. Inside the block
the wire from each reset port to the first stage of its synchronizers is held
to 8.70 ns.

Resets
------

``rst_core_n``, ``rst_cfg_n`` and ``rst_ts_n`` are active low and asserted
asynchronously. Each reaches its own logic through a synchronizer, so all
three clocks must run while a reset is asserted. Each reset must stay asserted
for at least 140 ns (16 ``clk_core``, 8 ``clk_cfg`` or 14 ``clk_ts`` cycles).
The resets can be asserted and released in any order, alone or together,
because each has a defined effect alone, which Mangerite-ALT interface,
section Resets, gives.

After power-up the chip asserts all three for the minimum length with the
clocks running. Once they are released:

- The AXI outputs are released by the third rising ``clk_cfg`` edge after
  ``rst_cfg_n`` ends. An access to a core resource within four ``clk_cfg``
  cycles after ``rst_core_n`` ends may still answer SLVERR.
- Photon words are taken from the third rising ``clk_ts`` edge after the
  later of ``rst_ts_n`` and ``rst_core_n`` ends.
- Software loads the code memory, writes the settings and sets
  ``CTRL.enable``. The block then clears its histograms (512 ``clk_core``
  cycles) and sets ``STATUS.ready``.

Scan
----

The block has ten scan chains of the kit's scan flops, stitched by placement.
Each chain runs on one clock:

===== ========= ============================
Chain Clock     Flops (run r25)
===== ========= ============================
0     clk_core  718
1     clk_core  712
2     clk_core  713
3     clk_core  712
4     clk_core  712
5     clk_core  712
6     clk_core  712
7     clk_core  707
8     clk_cfg   197
9     clk_ts    447
===== ========= ============================

All chain ports are on the north edge, chain 9 included, although its clock
enters from the west. In shift ``scan_en`` is 1, which makes the flops take
scan data and holds the five regional and all local clock gates open, and ``test_mode`` is
1, which bypasses every reset synchronizer so that the tester controls the
resets directly. The tester holds the resets inactive during shift. The
longest chain needs 718 shift cycles, 35.9 us at 20 MHz. In functional use both
``scan_en`` and ``test_mode`` must be held at 0.

Shift writes random data into every SRAM, because the gates are open and the
memory controls come from shifting flops. After scan test the code memory
(``u_code``) must be loaded again and a reset applied.

SRAM test pins
--------------

The nine SRAMs have no test port at the block's pins. Their BIST inputs are
tied inactive inside the block, each by a tie cell of its own, and their
A_DLY and B_DLY pins are tied high, so the chip can't run the SRAMs' BIST. The code memory can be written and
read back over AXI.

Views
-----

``make views`` builds the hand-off views from the final layout into
``build/mangerite_alt/views/``. The committed ones in ``views/`` are release
1.4's, from the layout of release run r25 (commit c8b94f8):

======================= ==================================================
View                    Variants
======================= ==================================================
GDS                     one
LEF                     one
Liberty                 slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C,
                        each as a late and an early (``_min``) model, for
                        the functional mode and for scan shift (``_shift``)
Verilog netlist         with and without physical cells
SPEF                    the same three corners
SDC                     func and shift modes, each at the three corners
======================= ==================================================

The LEF, the Liberty views and the SDC are also committed under ``views/``.
Liberty holds one delay an arc, so the clock-to-output arcs of the main model
are the late ones and those of the ``_min`` model the early ones. A top must
read the ``_min`` model with ``read_liberty -min``, or hold on our outputs is
up to 0.09 ns optimistic. The models are measured with the ``sg13g2_buf_4``
edge at each input. The shift models hold the setup and hold of every
``scan_in`` and the clock to output of every ``scan_out`` at the 50 ns shift
period with ``scan_en`` held at 1, besides the functional ports' arcs, which
stay timed in shift. ``scan_en`` and ``test_mode`` have no arcs in either
model. ``make check-liberty`` times the block through each model at the slow
and fast corners, in both modes, and compares the slack of every port with
flat timing of the routed block (20 ps tolerance). The SDC views are plain SDC, one file for each mode and corner,
with no procedure and nothing sourced, so that a top can read and merge
them. Each budget that counts from the mean clock arrival is written as a
number for its corner, with the reference register and its arrivals in a
comment, and each exception is written by pattern with its reason. The
numbers include the specification's sg13g2_buf_4 at each clock port and the
5% derates, so a top with another clock port driver must move them by the
difference. ``make check-sdc`` times the routed block at the slow and fast
corners once with ``constraints/`` and once with each hand-off file, and
requires the same timed endpoints and slacks within 1 ps.
``make trunk-figures RUN_NAME=rNN`` measures the trunk figures of the final
layout again at the three corners and rewrites the table above, and ``make
pin-map RUN_NAME=rNN`` rewrites the pin table.
