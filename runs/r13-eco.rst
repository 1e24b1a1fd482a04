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
