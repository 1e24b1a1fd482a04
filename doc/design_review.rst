Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and who got only the requirement and the plan. Each fault below was shown
with a worked case, and the plan was then fixed. The last column names the
testbench run (``+test=...``) or flow run that covers the fault. Runs of the
testbench are listed in ``design.json``.

First review
------------

===== ======== ================================================ ================================================ ===========================
Row   Severity Failing case                                     Fix                                              Covered by
===== ======== ================================================ ================================================ ===========================
DR-1  high     SRAMs hold arbitrary data after power-up, core   After ``rst_core_n`` and on every enable, zero   ``random_start``
               reset or scan shift, and a set is cleared only   all 512 words of all eight banks through port A,
               behind its own search. The first records add to  discarding photons until done. Both sets are
               old contents, or the first swap waits forever.   then marked clear.
DR-2  high     ``rst_ts_n`` alone drops the write pointer while Either reset empties both FIFO sides, each side  ``resets``
               the read side still holds the old Gray pointer,  released by its own synchronizer, and the epoch
               so a stale slot is popped. The epoch from before is forgotten.
               the front end's time restart is kept.
DR-3  high     ``u_code`` is behind ``u_cg_corr``, whose enable A waiting code access raises the gate enable,    ``code``
               is low between updates, so an AXI code access    and the access is made in a free cycle.
               before the first enable never completes.
DR-4  high     P changed mid-integration makes the search use   P and the code select are latched per set at     ``reconfig``
               the new P on a set folded with the old one, and  its start, the window start is reduced modulo
               the window can start beyond the new P.           that P, and all 512 words are cleared.
DR-5  high     Forwarding on the bin alone takes the old set's  The set bit is part of the forwarding compare.   ``repeat``
               count into the new set for a repeat hit across
               a swap marker.
DR-6  high     Choosing LANES by cell count alone can pick a    LANES is one of 24, 26, 29, 32 or 37, the one    First synthesis and
               value that misses 4,200 cycles or adds lanes     whose placed count comes nearest 31,000.         placement (runs/),
               that search nothing.                             The overhead beyond the passes is held to 104    ``workload``
                                                                cycles.
DR-7  medium   The budget left out the fold drain, the lane     No divider (constant reciprocals), a realigner   ``workload``, ``p2047``,
               latency and a serial divide, and a group across  that reads one word ahead, and a budget that     ``make search-timing``
               the wrap at P = 2,047 needs one bank twice.      counts drain and latency (specification,
                                                                section "Cycle budget").
DR-8  medium   A swap held back by an overrun fires when the    A swap waits for the clear and the decision,     ``overrun``
               clear ends, before the recentering is decided.   and fires at the next epoch marker.
DR-9  medium   An empty fold gives an excess of 0, whose square A detection also needs the excess above          ``background``
               passes against threshold times 0, dragging the   ``MIN_EXCESS``.
               window every update.
DR-10 medium   Hold on every ``ph_*`` input is about 0.4 ns     A short ``clk_ts`` tree and hold cells on the    Routed hold of the ``ph_*``
               short at the slow corner even with a 1 ns        ``ph_*`` inputs. The flow's hold repair places   inputs in ``signoff run``
               ``clk_ts`` tree.                                 them, not a planned cell per input.              (r03, r04): met
===== ======== ================================================ ================================================ ===========================

Second review
-------------

A second reading of the plan found three more cases.

===== ======== ================================================ ================================================ ===========================
Row   Severity Failing case                                     Fix                                              Covered by
===== ======== ================================================ ================================================ ===========================
DR-11 high     With a guard of one hypothesis, a peak at        The off-peak count is 253 inside the window and  ``background``
               hypothesis 0 leaves 254 off-peak values, but a   254 at its edges, each with its own constant
               fixed reciprocal of 253 inflates the background  reciprocal. A negative excess never detects.
               (1,003,953 for 1,000,000) and misses the
               detection just as the surface leaves the window.
DR-12 high     A reset that clears flops asynchronously changes Every reset reaches its logic through a          ``resets``
               registers that a running domain samples, such as synchronizer in the domain's own clock, so the
               P at the swap or the FIFO read side under the    flops change only on that domain's edges. The
               fold unit, which can capture a mixed value.      minimum length (140 ns) covers the latency.
DR-13 high     ``rst_cfg_n`` during a search, then a new        The enable clear starts only after any running   ``enable``
               enable, starts the 512-cycle clear under the     search, its histogram clear and its decision
               running search, which then reads zeros, and its  have finished. Epochs are accepted only after
               final clear can erase the next set.              the enable clear.
===== ======== ================================================ ================================================ ===========================

Review of the specification
---------------------------

The written specification and interface were reviewed again, with only the
requirement and those two documents, because they changed the reset scheme
and the background divisor.

===== ======== ================================================ ================================================ ===========================
Row   Severity Failing case                                     Fix                                              Covered by
===== ======== ================================================ ================================================ ===========================
DR-14 high     At P mod 4 = 1 the group across the wrap needs   The realigner keeps a deeper read lead per bank  Correlator unit test at
               two bank-0 words, and an aligned pass boundary   (six cycles), so no group waits for a word.      P = 257 to 259, 2045 and
               gives no spare read, so one word of look-ahead                                                    random P; ``p2047``
               runs dry (P = 257, h0 = 2).
DR-15 high     Forwarding registers that shift only with        W1 to W3 carry valid bits that shift every       ``repeat``, ``enable``
               photons keep a stale count through a clear, and  cycle, and the fold gate stays open until they
               the first photon after it adds to that count.    drain.
DR-16 medium   A reset takes up to three cycles to act, so      The interface states the window and the free     ``resets``
               transfers in those cycles complete, against      outcomes within it.
               wording that implied an immediate effect.
DR-17 medium   A code write in flight when ``rst_core_n``       It answers SLVERR, and the word may or may not   ``resets``
               asserts is made but answered SLVERR.             have been written, as the interface states.
DR-18 medium   A single code read register shared with the      The AXI read data has a register of its own,     ``code``
               chip stream could return a chip word to AXI.     held while ``code_ack`` is high.
DR-19 low      The window fill was under-counted.               The budget now uses figures counted in           ``workload``
                                                                simulation: 4,177 cycles at P = 2,048.
DR-20 low      Scan shift writes random data into ``u_code``.   The interface says to reload the code and reset  Scan shift simulation
                                                                after scan test.                                 (not yet written)
DR-21 low      Byte strobes on a clamped field were ambiguous.  Strobes merge first, then the field is clamped.  ``axi``
DR-22 low      The first window start after reset, and a        After ``rst_core_n`` the first search uses       ``enable``
               disable during the fold drain, had no outcome.   ``WINDOW``. A swap that was taken is searched.
DR-23 high     Found by the testbench, not by the review: at    The bank queues hold seven words, the read lead  ``p2047``
               P mod 4 = 1 and h0 = P - 26 (24 lanes) three     stays at six, so the cycle counts are unchanged.
               groups needing one bank twice came with no
               repeated boundary cycle between them, and bin 0
               was taken stale in passes 5 and 9.
===== ======== ================================================ ================================================ ===========================

One reported case did not hold. It took the port budgets to include our full
insertion delay, but the ``rec_*`` and ``s_axi_*`` delays count from the mean
clock arrival at our registers, so only the skew against that mean is lost.

Checked and found to hold: the forwarding window of exactly three in-flight
writes, the circular correlation with the chip stream started ``LANES * n``
chips earlier in pass n, the straddle masks at pass boundaries, the clear
behind the final pass, the SRAM read to its register (about 1.1 ns left), the
lane accumulate, the gate enable paths, both SRAM rows and the north pins in
the channel, and the IR drop plan.

Review of the PHOTONS change (release 1.2)
------------------------------------------

The change of release 1.2 (the ``PHOTONS`` register) and its ECO plan were
read in one review pass that had only the requirement, the change and the
released specification and interface. No flow was run for it.

===== ======== ================================================ ================================================ ===========================
Row   Severity Failing case                                     Fix                                              Covered by
===== ======== ================================================ ================================================ ===========================
DR-24 high     If a photon counts only when it increments a     Every photon folded into the set counts, hits    ``workload``, ``limits``
               bin, a hit on a saturated bin is lost and the    on a saturated bin included. The count stops at  and the directed
               count tops out at 2,048 x 65,535, so its own     0xFFFFFFFF, and a directed test reaches that     saturation test
               saturation never happens. Counting every hit     from a count preloaded in simulation.            (``make photons-saturation``)
               needs 2^32 photons (43 s of input) to saturate,
               which no bench run reaches.
DR-25 medium   Routing before repair leaves the hold cells,     Every repair round is followed by detailed       ECO run record, and
               diodes and resized cells of the repair           placement, incremental global and detailed       sign-off's routing, LVS and
               unrouted, and the final extraction no longer     routing of the nets it touched and a new         DRC on the ECO layout
               matches the layout.                              extraction. Fill comes last.
DR-26 medium   "Nearest chain" can stitch a new ``clk_core``    New flops join the nearest ``clk_core`` chain    Scan shift simulation and
               flop into the ``clk_cfg`` or ``clk_ts`` chain,   only.                                            sign-off's shift-mode hold
               which mixes clocks in one chain and leaves the                                                    on the ECO layout
               shift step from a ``clk_ts`` flop about 1.5 ns
               short on hold.
DR-27 medium   About 96 new flops on existing leaves push them  New flops join leaves with room, or one new      ``check-clocks`` and
               past the fanout limit of 8 and load leaves that  leaf buffer per group of up to eight, driven     sign-off's electrical and
               cannot be padded again. The latest sink has      from the parent of the nearest leaf of the same  frozen checks on the ECO
               0.069 ns left under 2.7 ns.                      branch and padded to its arrival. Insertion      layout
                                                                delay is checked before routing.
DR-28 low      The routed start database has a filler in every  The ECO starts from the routed database before   Sign-off's frozen check on
               free site, so with start cells locked the first  fill, and fills at the end.                      the ECO layout
               new cell finds no place, and removing fillers
               removes start cells that no exception names.
===== ======== ================================================ ================================================ ===========================

Checked and found to hold: offset 0x050 is free, the reset and SLVERR rules
match those of the other core counters, the dropped-record, overrun and
disable rules agree with ``UPDATE_CYCLES`` and the swap, a read that meets an
update returns the old or the new value across the timed 1:2 boundary, the
gated share stays at 84.7% or more even with every new flop ungated, a 32-bit
counter step fits in 8.70 ns, and the LEF can stay the same with pins and
outline kept.

Found in the ECO runs
---------------------

===== ======== ================================================ ================================================ ===========================
Row   Severity Failing case                                     Fix                                              Covered by
===== ======== ================================================ ================================================ ===========================
DR-29 medium   Release 1.1's ECO stage gives a diode to every   The ECO gives a diode to every gate over 90% of  The stricter antenna
               gate over 90% of the antenna rule before its     the rule whose net has none, start nets          reading on the ECO layout
               last route, and after it only counts those that  included, and a verbose antenna report that      (run records r14 and the
               are left. A rebuild of release 1.1 left          names no gate stops the round. A later count     release run)
               ``hold4425/A`` at 196.6 of 200 there, 200.5 in   without a report file had emptied every round's
               the stricter reading, on a start net that the    report of run r13 after it was read.
               ECO did not touch, so the ECO's own rule (gates
               on rerouted nets only) left it. Release 1.1's
               scripts stay unchanged, so a rebuild of release
               1.1 keeps the reading.
===== ======== ================================================ ================================================ ===========================

Review of the power recovery plan (release 1.3)
-----------------------------------------------

The plan for release 1.3 was read in one pass that had the requirement, the
plan, the released specification, interface, RTL and flow. No flow was run,
and its power figures were estimates from the typical-corner Liberty.

===== ======== ================================================ ================================================ ===========================
Row   Severity Failing case                                     Fix                                              Covered by
===== ======== ================================================ ================================================ ===========================
DR-30 high     A local gate enabled by its bank's load          Every local gate's enable is forced high while   Sign-off's gate-level runs
               condition is closed while reset is asserted.     its domain's synchronized reset is asserted.     and ``make
               Where the reset is already low at power-up it                                                     initial-states`` (12 runs
               never falls in simulation, so the flops behind                                                    from zeros, ones and 20
               the gate keep a random state, and CTRL can come                                                   random states). Each kind
               out of reset enabled.                                                                             of local gate has a check
                                                                                                                 that fails without its
                                                                                                                 reset term (``make
                                                                                                                 gate-resets``) or the
                                                                                                                 argument in the
                                                                                                                 specification, section
                                                                                                                 "Verification"
DR-31 medium   Nothing checks that function is unchanged cycle  Every output port is compared at each clock      ``make trace-compare`` in
               for cycle. A surface finder gate that opens one  edge in all 12 bench runs against the merged     CI and ``make signoff``;
               cycle late moves every record by a cycle         release 1.2 RTL (commit 96ce50a), and goals      sign-off's goals
               (``UPDATE_CYCLES`` 5,701), and the bench's       hold the update at exactly 5,700 and 5,706
               bounds still pass.                               cycles.
DR-32 medium   The kit's gate takes about 0.36 ns into eight    Each branch has an arrival budget in the         ``check-clocks`` on the
               flops at the slow corner, a leaf buffer about    specification before any gate was added. Local   first clock-tree database
               0.18 ns. An extra gate level on the correlator   gates on the taps leave the tap chain ahead of   and on the routed one
               branch (no pad above its gate, latest sink       its padding. No leaf gate was added under
               2.656 ns) pushes flops to about 2.86 ns.         ``u_cg_corr``.
DR-33 medium   The measures as first ranked save almost         The breakdown of release 1.2 ranks the measures  Run record r16, and the
               nothing, and the largest idle loads (the photon  with an estimate each, those three loads         first full build's
               FIFO store, the result chain, the correlator     included, and the full build starts only when    ``power_mw``
               clocked for every AXI code access) were          the estimates add up to well over 3.7 mW.
               missing.
DR-34 low      Leaf gates on the record queue, ``PHOTONS`` and  The gated share counts flops behind a regional   ``check-clocks`` on the
               the AXI file would raise the gated share         gate, local gates below one included, and flops  release 1.3 layout
               without any change in regional gating.           behind local gates alone are reported apart.
===== ======== ================================================ ================================================ ===========================

Found in the release 1.3 runs
-----------------------------

===== ======== ================================================ ================================================ ===========================
Row   Severity Failing case                                     Fix                                              Covered by
===== ======== ================================================ ================================================ ===========================
DR-35 medium   The AXI read data's gate was enabled by          The read data and address stay on ``clk_cfg``.   Sign-off's gate-level runs
               ``s_axi_arready``. In sign-off's gate-level      The write gate keeps ``s_axi_awready`` in its    on the synthesized netlist
               simulation Verilator then evaluates the          enable. The bench makes no write request on a    of the fix, and on trial
               ``s_axi_arready`` flop with the clock logic and  clock edge, so it can't show the same race       r18's layout
               takes the bench's ``s_axi_arvalid`` of the same  there, which is listed as a weakness.
               edge, so a ``PHOTONS`` read after a reset was
               lost on both netlists of trial r17, while the
               RTL passed.
DR-36 medium   The ECO read slew and capacitance before its     An electrical round on the ECO's result, on its  Run r18's ECO result, and
               last routes, and those routes can lengthen a     own extraction: each pin over 90% of a slew or   trial r19
               net. On trial r18 the reroute for the SRAM       capacitance limit gets a stronger driver, its
               diodes took ``u_code`` ``A_ADDR[0]`` from 38 to  net is routed again, and the next round reads
               65 fF and 0.42 to 0.68 ns against the slow       the new extraction, up to three rounds; a
               corner's 0.595 ns, and sign-off's electrical     fourth that still finds a pin stops the stage
               check failed on three code memory pins.          (``flow/eco_electrical.tcl``).
===== ======== ================================================ ================================================ ===========================

Review of the release 1.4 plan
------------------------------

The plan for spare cells and the fill measurement was reviewed before its work
began, against the released specification, the integration notes, the flow
scripts and the sign-off command's help. No flow was run for it.

===== ======== ================================================ ================================================ ===========================
Row   Severity Failing case                                     Fix                                              Covered by
===== ======== ================================================ ================================================ ===========================
SP-1  high     Spare scan flops have their clock pins tied low, Scan stitching, the unclocked register check and ``spares-selftest``,
               so scan stitching finds no clock behind them,    the floorplan check's chain count leave out the  ``check-floorplan-selftest``
               the constraint check stops on about 100          spares, each only once ``spare_fault`` finds the and ``make ci`` through
               unclocked register pins, and the floorplan       cell a true spare. The spares stay scan flops,   placement
               check fails because they are on no chain.        so a used one can join a chain in metal.
SP-2  high     The AXI write gate is enabled by                 The bench drives write requests on the clock     ``axi_edge`` in sign-off's
               ``s_axi_awready``, the structure that lost a     edge. A lost write takes ``s_axi_awready`` out   gate-level runs, and the
               read in trial r17's gate-level runs (DR-35).     of the enable, with the failing run as reason.   trace comparison
SP-3  medium   The kit's fill scripts fill only inside a seal   The fill goes into a copy of the final database  ``fill-measure`` and its
               ring, which the block lacks, and the flow's      (``density_fill`` with the flow platform's       self-test
               extraction reads the database, so a fill in the  rules), and the stage fails unless the
               GDS would read no change. Insertion delay has    extracted capacitance rises. Insertion delay,
               only 56 ps left under 2.7 ns.                    skew, the gate band and the Liberty port
                                                                latencies are reported with fill too.
SP-4  medium   A group of 14 cells is about 249 um2, so 8,000   About 50 groups on a lattice of about 210 um     ``check-spares`` on the
               um2 gives 32 groups, which reach 156 um at best  pitch over the whole band, about 14,000 um2,     placed and final databases,
               against the 150 um asked, and groups spread by   final utilization at most 53.6%, and a check of  and its self-test
               cell count leave about two for the SRAM read     the largest flop-to-group distance.
               register strips.
SP-5  medium   A metal-only fix adds no cell, yet a used spare  Each group also holds a 0.7 ns delay cell and    The spare table in the
               flop beside a scan or SRAM path needs hold delay two antenna diodes.                              specification
               (up to 1.0 ns into an SRAM input) and a spare
               input 150 um from its driver can need a diode.
===== ======== ================================================ ================================================ ===========================

Found in the release 1.4 runs
-----------------------------

===== ======== ================================================ ================================================ ===========================
Row   Severity Failing case                                     Fix                                              Covered by
===== ======== ================================================ ================================================ ===========================
DR-37 medium   Trial r23 read the code memory gate's branch at  The ECO's electrical rounds, on its own          ``check-clocks`` and
               2.503 to 2.679 ns, 0.08 ns later than the ECO's  extraction, give a branch whose latest flop is   ``fill-measure`` on trial
               last balance round, because the ECO times its    above 2.62 ns the next shorter delay cell in one r24's layout
               own pads on estimated wires. Fill took 43 ps     pad ahead of its entry, if its earliest flop
               from the latest ``clk_core`` flop of the r22     stays above 2.35 ns, and repair the hold of the
               layout, which would put that flop over 2.7 ns.   paths that leave it.
===== ======== ================================================ ================================================ ===========================
