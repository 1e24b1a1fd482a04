Mangerite-ALT specification
===========================

Mangerite-ALT is the coded photon-counting altimeter processor for one beam. It
sits between the beam's timestamp front end (west) and the science formatter
(east). The laser fires a pseudo-noise code of P chips (P from 256 to 2,048).
We fold every photon return modulo P into a range histogram, correlate the
histogram against the code over a 256-hypothesis tracking window, pick the
surface as the correlation peak, test it against the background and recenter
the window on it. One 64-bit record per integration period goes out east.

The block is flat in IHP SG13G2 at 115 MHz (8.70 ns) with 9 SRAMs. The
requirement estimated about 31,000 placed cells. At 24 lanes the frozen design
places 44,903 cells, clock tree, scan, hold, repair and antenna cells
included, in a die of 2,118.24 x 1,421.28 um (release run r12 of commit
4ffc436). What is seen at the ports and registers, including the arithmetic
of the record, is in the interface description. This page covers how the block
is built: units, pipeline, memories, clocks, resets, floorplan and the main
margins.

Units
-----

=================== ================ =========================================================
Module              Instances        Job
=================== ================ =========================================================
mangerite_alt       top              Ports, SRAMs, regional clock gates, reset synchronizers
mng_ph_fifo         u_ph_fifo        16 x 25-bit asynchronous FIFO from clk_ts to clk_core
mng_fold            u_fold           Epoch subtract, reduction modulo P, read-modify-write
                                     with forwarding, saturating increment
mng_hist_set        u_hist_set0, 1   Port muxes and read registers of one histogram set
mng_seq             u_seq            Swap, clears, search start, record assembly, gate enables
mng_corr            u_corr           Bin realigner, window, chip stream, lanes, code port
mng_lane            u_corr.*         One hypothesis: four gated adds into a 28-bit accumulator
mng_sf              u_sf             Peak, off-peak sum, background, test, recentering
mng_square          u_sf.*           Radix-4 digit-serial squarer
mng_rec             u_rec            Four-record queue with valid/ready
mng_axi             u_axi            AXI4-Lite slave and registers, code access requests
mng_sram_2p         u_hist<s>_b<k>   Wrapper of RM_IHPSG13_2P_512x16_c2_bm_bist (u_macro)
mng_sram_1p         u_code           Wrapper of RM_IHPSG13_1P_512x16_c2_bm_bist (u_macro)
mng_clock_gate      u_cg_*           Wrapper of sg13g2_slgcp_1 (u_cell)
mng_sync            several          Two-stage synchronizer
mng_reset_sync      several          Reset synchronizer with test bypass
=================== ================ =========================================================

The lane count is the parameter ``LANES`` of ``mng_corr``. Only the smallest
value for each pass count uses every lane: 24, 26, 29, 32 and 37 lanes give 11,
10, 9, 8 and 7 passes. We planned 32 and set the final value from the first
placed cell count, taking the one of these five that comes nearest 31,000
cells. Every value placed above the estimate (39,660 components at 24 lanes,
44,325 at 32, run r01), so ``LANES`` is 24 and an update takes 11 passes.

Photon path
-----------

The front end writes 25-bit words (time and epoch flag) into ``mng_ph_fifo`` at
up to one per ``clk_ts`` cycle. The FIFO has Gray-coded pointers and two-stage
synchronizers. ``clk_core`` is 15% faster than ``clk_ts`` and the fold unit
takes a word in every cycle, so the FIFO stays nearly empty. A reset of either
side empties both sides, so the FIFO can't fill at the specified clocks at
all. A word that found it full would be dropped, which only a ``clk_core``
slower than ``clk_ts`` could cause, and no test reaches that path.

The fold unit subtracts the epoch time modulo 2\ :sup:`24` and reduces the
difference modulo P in eight radix-4 steps, one per pipeline stage. Each step
compares the remainder with P, 2P and 3P at the same weight and subtracts the
largest that fits, which is the same as 16 conditional subtracts of ``P << 15``
down to ``P``. The first stage forms the epoch difference and the first step
together, reducing both possible upper halves (with and without the borrow
from the low 14 bits) and picking one at the end. P and 3P
are held for each set in ``mng_seq`` and picked by each word's set bit. Bin b
lives in bank ``b mod 4`` at word ``b div 4``.

The fold pipeline is: FIFO word, eight reduction stages, read address, read
in flight, read register with forward and increment, then the write register
W1. The last write of the old set leaves the pipeline 10 cycles after the swap
marker, and the search starts 13 cycles after it.

Increment loop
--------------

Each photon reads its bin on port B of the accumulating set, and the saturated
count is written back on port A three edges later. The SRAM has no collision
logic, so a read sees only writes that the SRAM sampled on an earlier edge.
With one photon per cycle, the three writes of the previous three photons are
still in flight when a photon's data arrives. The fold unit keeps those three
writes (set, bank, word, value) in registers W1 to W3, compares the photon's
set, bank and word with each, and takes the newest match in place of the
SRAM data. The compare is formed one cycle early, so the loop cycle holds only
the read register, the forward mux and the 16-bit saturating increment.

The set bit is part of the compare. A photon just after a swap marker can hit
the same bin number as one just before it, and those belong to different sets.

Swap, search and clear
----------------------

``mng_seq`` counts epoch markers against ``INT_EPOCHS`` and decides each swap.
P and the code select are latched for a set when it starts to accumulate, and
its search uses that copy. Once the fold pipeline has drained the old set's
writes (about 10 cycles), ``mng_seq`` starts ``mng_corr`` and ``mng_sf`` on it.
The correlator clears every word of the searched set through port A behind
the last read of that word in the final pass. The first words of the final
pass are read again by the window's wrap at its end, so they are cleared last.
All 512 words of every bank are cleared whatever P is. The words that no pass
reads are swept from the search start, one a bank a cycle. With 7 passes of a
short period the sweep sets the end of the clear, 528 cycles after the swap
at 37 lanes and P = 256, which is 8 cycles before the surface finder decides.
Up to 38 lanes the clear ends before the decision at every P (run r26).

A swap waits until the other set is clear and the surface finder has decided
the recentering. While it waits, photons keep counting into the current set.
After reset and on every enable, ``mng_seq`` first waits for any running
search, its clear and its decision to finish, then writes zero to all 512 words
of all eight banks together through port A, and only then accepts an epoch
marker. This covers random SRAM contents after power-up, reset and scan shift.

Photon count
~~~~~~~~~~~~

Release 1.2 adds the ``PHOTONS`` register. It is built from three 32-bit
registers in ``mng_seq``, next to ``discarded`` and ``update_cycles``:

==================== ========================================= =================
Flop                 Loads                                     When
==================== ========================================= =================
u_seq.photon_count   0, or its value plus 1 up to 0xFFFFFFFF   set start, or
                                                               photon accepted
u_seq.photon_held    photon_count                              swap
u_seq.photons        photon_held                               rec_push
==================== ========================================= =================

A photon counts when it is a FIFO word that is not a marker and
``photon_accept`` is high, which is the condition under which the fold unit
takes it into its pipeline. Discarded photons and markers never count. A set
starts at the first marker after the clear and at each swap, and both return
the count to 0. A marker whose swap is held back is not a start, so the count
runs on into the same set. A marker is never a photon, so a start and an
increment can't fall in one cycle, and at a swap ``photon_held`` takes the
final count of the set that goes to search while ``photon_count`` starts again
from 0 for the other set.

``photons`` loads in the ``rec_push`` cycle, the cycle in which
``update_cycles`` loads, whether or not the queue has room. The next swap can
come only after the search has gone idle, which is at least one cycle after its
``rec_push``, so ``photon_held`` is never replaced before it is used. When
``enable`` is cleared, ``photon_count`` keeps its stale value, but photons are
discarded from then on and the first marker after the next clear restarts it.
A swap taken before the disable keeps its held count and reports it with its
record.

All three registers are on the ungated ``clk_core`` branch that also clocks
``discarded`` and ``update_cycles``, and ``rst_core_n`` (through its
synchronizer) clears them. That branch has no gate, so it is clocked in every
cycle and no enable has to cover the cycles in which these registers load.
Counted against run r12, the 96 ungated flops lower the gated share of the
``clk_core`` flops from 86.2% (4,826 of 5,601) to 84.7% (4,826 of 5,697),
still above the required 75%.

Correlator
----------

In each cycle of a search the four banks of the searched set give one word
each. The realigner turns them into a stream of four consecutive bins that
starts at the window's first hypothesis h0 and wraps at P. It reads one word
ahead, because a group that straddles the wrap (bins 2,045, 2,046, 0 and 1 at
P = 2,047) needs one bank twice. Each bank has a queue of seven words, the
three reads in flight included, and the first take waits for six. At P mod 4 =
1 the bank that holds bin P - 1 is read in every cycle, and only the repeated
boundary cycles let it get ahead. With the wrap two bins into a pass (h0 = P -
26 at 24 lanes) three groups that need that bank twice can follow each other
with no repeat between them, and a queue of six then lost the spare word and
gave a stale bin 0. The seventh word covers that case.

The window holds ``4 * ceil((LANES + 3) / 4)`` bins (36 at 32 lanes) and shifts
by four bins a cycle. Lane L taps bins L to L + 3 and adds those whose chip is 1
to its accumulator. Four code chips are broadcast each cycle. Passes run back
to back: pass n keeps the bin stream going and starts the chip stream
``LANES * n`` chips earlier, so no refill is needed. Where P is not a multiple
of four, the group that straddles a pass boundary is processed twice with
complementary masks, at the end of one pass and at the start of the next.
Pass n (counted from 0) starts ``o = (n * P) mod 4`` bins into its first group
and takes ``ceil((P + o) / 4)`` cycles. Unless P mod 4 is 3, that is
``ceil(P / 4)`` for every pass (512 at P = 2,048). Where P mod 4 is 3, o is 3
or 2 in passes 1 and 2, 5 and 6, and so on, and those passes take one cycle
more (513 at P = 2,047).

At the end of a pass each accumulator is copied to a result register, and the
results are shifted out to the surface finder during the next pass, one a cycle
in hypothesis order. The chip register and the window taps are duplicated so
that no register drives more than one group of eight lanes.

Surface finder
--------------

The surface finder keeps the running peak and its index, and the off-peak
sum as the results stream in, in hypothesis order. When a new peak arrives at
result i, the off-peak sum restarts from the running sum as it stood before
result i - 1, the result right after the peak is skipped, and every later one
is added, so no subtraction is needed after the last result. The sum is
divided by the off-peak count, 253 inside the window or 254 at its edges. Both
divisors are constants, so the quotient is a multiply by a reciprocal: one
carry-save cycle reduces the partial products to two rows, and three 23-bit
adds with registered carries finish it, with no divider. The result is exact
for every off-peak sum below 2\ :sup:`36`.

The excess over the background is squared by a radix-4 digit-serial squarer as
in "A Fixed-Point Digit Serial Squaring Algorithm Using an Arbitrary Radix
Number System", chapter 5: 14 cycles for 28 bits, one radix-4 digit a cycle.
The product of threshold and background is formed alongside in carry-save
form. A negative excess counts as zero and never detects. Every wide add is cut
by a register into pieces of about 20 bits, because synthesis maps adders as
ripple chains at this clock.

Cycle budget
------------

At P = 2,048 the requirement gives 4,200 cycles from the swap at 32 lanes,
and the limits allow 104 cycles beyond the passes at any accepted lane count.
The table counts ``clk_core`` cycles as ``UPDATE_CYCLES`` does, from the
cycle that takes the swap marker to the cycle that offers the record, at
P = 2,048. The figures come from ``make search-timing`` in run r26, which
prints the cycle of each step of a search on the RTL.

============================================ ========= =========
Step                                         32 lanes  24 lanes
============================================ ========= =========
Fold drain, up to the search start           13        13
Setup 2, bank read lead 6                    8         8
Groups taken                                 4,104     5,638
Last accumulate and result copy              3         3
Result scan after the last pass              32        16
Surface finder after the last result         21        21
Record offered                               1         1
Total, ``UPDATE_CYCLES``                     4,182     5,700
Overhead beyond the passes                   86        68
============================================ ========= =========

The groups taken are the passes of 512 cycles and the window's groups less
one (9 groups at 32 lanes, 7 at 24). At 32 lanes that leaves 18 cycles of
margin against 4,200. At the chosen 24 lanes the overhead is 68 cycles
against the 104 allowed. The last of the 11 passes needs only 16 of its 24
results, so its scan is shorter. A P with P mod 4 of 1 or 2 takes as many
cycles as the next multiple of four. Where P mod 4 is 3 the longer passes
(section "Correlator") add 4 cycles at 32 lanes (8 passes) and 6 at 24 lanes
(11 passes), so P = 2,047 takes 4,186 and 5,706 cycles. Counted beyond
passes of ``ceil(P / 4)`` cycles, the overhead is largest at these P, from 74
cycles at 24 lanes to 93 at 37 lanes, within the 104 allowed (runs r26 and
r28).

Unit boundaries
---------------

These are the internal contracts between units. All signals are active high
and registered at their source unless stated. "Latency 2" means that data for
a request shown by the source's register in cycle t is on the data inputs in
cycle t + 2.

``mng_corr`` (clock from ``u_cg_corr``):

==================== ===== ==================================================================
Signal               Dir   Meaning
==================== ===== ==================================================================
start                in    One-cycle pulse from ``mng_seq``: begin a search
period[11:0]         in    P of the searched set, valid at start
window_start[10:0]   in    h0, already below P, valid at start
code_sel[1:0]        in    Code of the searched set, valid at start
hist_rd_en           out   Read all four banks of the searched set on port B
hist_rd_addr[4][9]   out   Word address for each bank
hist_rd_data[4][16]  in    Bank read registers, latency 2
hist_clr_en[4]       out   Write zero on port A of each bank of the searched set
hist_clr_addr[4][9]  out   Word address of the clear
code_req             in    Level from ``mng_axi`` (clk_cfg): a code access is waiting
code_we              in    The access is a write
code_addr[8:0]       in    Code word
code_wdata[15:0]     in    Write data
code_wmask[1:0]      in    Byte enables of the write
code_ack             out   Level: the access has been made. Raised after code_req, held
                           until code_req falls, then dropped
code_rdata[15:0]     out   Read data, valid while code_ack is high
res_valid            out   A result is on res_index and res_value
res_index[7:0]       out   Hypothesis m, 0 to 255, in ascending order, 256 per search
res_value[27:0]      out   C(m)
cleared              out   One-cycle pulse: the last clear write of the search is on the
                           clear outputs
busy                 out   From start until cleared and the last result are out
==================== ===== ==================================================================

``mng_corr`` owns the port of ``u_code`` through ``code_men``, ``code_wen``,
``code_ren``, ``code_mem_addr[8:0]``, ``code_mem_din[15:0]`` and
``code_mem_bm[15:0]`` (all registered), and captures ``code_mem_dout[15:0]``
in a read register that is its only load. The chip stream has priority. An
AXI access is made in a cycle that the chip stream leaves free. A write is
acknowledged two cycles after its free cycle, and a read four cycles after,
with its data held in a register of its own while ``code_ack`` is high.
``u_cg_corr`` stays enabled while ``code_req`` or ``code_ack`` is high.

``hist_rd_en`` reads all four banks. A bank that has no new word to give
re-reads its last one. At small P some words are never read by the stream;
they are cleared by a sweep in cycles that the clear port leaves free, so at
P = 256 ``cleared`` can come a few cycles after the last result.

Each lane has two pipeline stages: the gated sum of its four taps (a 4:2
carry-save and one 18-bit add), then the 28-bit accumulate, split at bit 18
with the carry added a cycle later. Each lane has its own copy of the chip
gates, and the window shift and taps have per-group copies. These are written
as separate registers with the ``keep`` attribute, because synthesis would
otherwise merge them back into one register that drives every lane.

``mng_sf`` (clock from ``u_cg_sf``):

================== ===== ==================================================================
Signal             Dir   Meaning
================== ===== ==================================================================
start              in    One-cycle pulse, same cycle as ``mng_corr`` start
period[11:0]       in    P, valid at start
window_start[10:0] in    h0, valid at start
threshold[15:0]    in    THRESHOLD latched at the swap
min_excess[27:0]   in    MIN_EXCESS latched at the swap
res_*              in    Result stream from ``mng_corr``
done               out   One-cycle pulse: the decision is made
detection          out   Held from done to the next start
recentered         out
at_edge            out   Peak at hypothesis 0 or 255 (``edge`` is a keyword)
range[10:0]        out
signal[22:0]       out   Excess, capped
background[22:0]   out   Background, capped
next_window[10:0]  out   Window start for the next search
================== ===== ==================================================================

``mng_hist_set`` routes, for its set, port B to the fold reads or the
correlator reads and port A to the fold writes, the correlator clears or the
initial clear, with the set selects from ``mng_seq``. Each bank's read register
sits at its pin edge and captures port B data one edge after the SRAM samples
the read.

Clocks
------

``clk_core`` and ``clk_cfg`` come from one root with rising edges aligned at
the ports, so paths between them are timed with one 8.70 ns cycle each way.
Configuration and status cross between them as plain timed paths, and the
code access handshake is a four-phase level exchange. ``clk_ts`` is
asynchronous and crosses only through the photon FIFO (Gray pointers and
two-stage synchronizers, bounded by ``set_max_delay`` 8.70 ns with hold cut)
and the reset synchronizers.

Five regional gates (``mng_clock_gate``, sg13g2_slgcp_1) sit on the
``clk_core`` trunk:

========== ====================================== =====================================
Gate       Sinks                                  Enable from ``mng_seq``
========== ====================================== =====================================
u_cg_fold  Fold pipeline                          FIFO word or any fold stage valid,
                                                  until W1 to W3 drain
u_cg_hist0 Set 0 banks and read registers         set 0 accumulating, searched or
                                                  clearing
u_cg_hist1 Set 1 banks and read registers         as for set 0
u_cg_corr  Correlator and lanes                   search starting or running, or
                                                  correlator busy
u_cg_sf    Surface finder and squarer             start of search to decision
========== ====================================== =====================================

Each enable comes straight from a flop in ``mng_seq``, placed beside its gate,
and rises one cycle before the first edge that its sinks need. The gate's test
pin takes ``scan_en``, which holds it open in shift. 86% of the ``clk_core``
flops (4,826 of 5,601 in run r12, commit 4ffc436) sit behind a gate. The FIFO read side, ``mng_seq``, the record
queue and the core status registers stay on the ungated clock.

The trunk runs from the north-centre port down the channel to the hub at the
core centre and out to the five gates. It is a chain of sg13g2_buf_16 cells,
at most 450 um apart: one at the port, one halfway down the channel and the hub
(about 790 um). Each branch to a gate starts with a buffer beside the hub, so
that the hub drives short wires only. Each gate is placed after global
placement at the centre of its placed sinks (the histogram gates come to the
middle of their SRAM rows, the correlator's near the hub), and its enable flop
and the inverter behind it are placed within 20 um of the gate, because the
gate clocks about 1.7 ns before the leaves and the enable path loses that gap.
The gate drives one buffer beside it, which is the root of its local tree.

The ungated ``clk_core`` sinks are spread over the whole band, so they are
split by thirds of the core width into three groups (FIFO read side in the
west, AXI core side and status in the middle, ``mng_seq`` and the record queue
in the east). Each group has a tap at its centre, fed from the hub. ``clk_cfg``
has a buffer at its port and a tap at the centre of its sinks under the
channel. The tree builder grows local trees below the gate buffers and the
taps, with clusters of at most eight sinks because of the kit's fanout limit.
The trunk cell is kept out of the tree builder's buffer list, because it skips
any net that already holds one of its own buffers.

Padding then brings the branches together at the slow corner. Delay cells
(sg13g2_dlygate4sd1_1 to sg13g2_dlygate4sd3_1, and sg13g2_buf_1 for the last
0.14 ns) go above a gate to keep the five gates within 0.25 ns, below a gate to
make up for a shallow local tree, and above each ungated tap and the
``clk_cfg`` tap, so that the flops of every branch centre on 2.5 ns. The
correlator's tree is the deepest (about 1.7 ns from its gate to its flops), so
its gate stays at the bottom of the band. Each SRAM clock pin hangs near the
root of its gate's tree and is padded to arrive about 0.05 ns before its
flops. A round only adds cells, so the first one fills short of each gap.

The pads are measured three times on placement parasitics, twice on global
routes and once more in a clock ECO on the routed block from its extracted
parasitics at the slow corner (maximum RC, 12% more wire capacitance than
nominal). The ECO is needed because the routed clock wires came out 0.2 to
0.3 ns faster than their global routes (run r05). Slew, capacitance, setup and
hold are repaired in the same ECO after the last clock pad, because a pad on
an SRAM clock eats the hold of that SRAM's inputs (run r07), and only the nets
whose pins changed or moved are routed again. The tree builder's top buffer can drive more than eight
loads on a small tree, so such a net is split into groups of eight behind one
buffer each, which keeps all its loads at one depth.

``clk_ts`` stays short (about 0.8 ns), because the photon budget is against
its pin.

Clock gating and power
----------------------

Release 1.3 adds local clock gates to registers that hold in most cycles. The
kit's gate (sg13g2_slgcp_1, drive 1) takes about 0.36 ns into eight flops at
the slow corner, where a leaf buffer takes about 0.18 ns, so a new gate level
must fit in the arrival budget of its branch before it is added. The budgets
below come from the routed block on which release 1.2's ECO was built in run
r15 (the clock ECO stage's last measure, slow corner at maximum RC). A
branch's flops must stay within 2.3 to 2.7 ns (``clk_ts`` at most 2.7 ns and
within 0.6 ns of each other).

=============== ============= ============== ============== =====================================
Branch          Gate or tap   Flops (ns)     Padding from   Budget for a new gate
                pin (ns)                     cts (ns)
=============== ============= ============== ============== =====================================
u_cg_corr       0.605         2.349 to 2.551 0.60 below     A leaf gate only in place of a leaf
                                                            buffer, one gate for at most eight
                                                            flops (+0.18 ns on its flops), and
                                                            only where the flops before it
                                                            arrive by 2.34 ns
u_cg_fold,      0.73 to 0.75  2.36 to 2.62   0.81 to 0.85   none added
hist, sf                                     below
clk_core_west   2.050         2.496 to 2.509 1.47 above     A gate whose branch leaves the tap
clk_core_middle 1.620         2.338 to 2.600 1.03 above     chain ahead of the tap's padding
clk_core_east   1.849         2.427 to 2.599 0.96 above     has the padding's delay for its gate
                                                            and local tree, and is padded to
                                                            the same 2.5 ns
clk_cfg_tap     1.811         2.471 to 2.490 1.82 above     as for the ``clk_core`` taps
clk_ts          port          0.603 to 0.755 none           Gated words at most 0.6 ns after the
                                                            earliest ``clk_ts`` flop
=============== ============= ============== ============== =====================================

Release 1.3 has these local gates. Each one clocks its flops in every cycle
in which any of them loads, so the flops behind it behave exactly as they did
on the ungated clock.

======================= ========= ====== ==================================== =================================================
Gate                    Clock     Flops  Enable                               Why no load is missed
======================= ========= ====== ==================================== =================================================
u_cg_code               clk_core  70 and flop: search starting or running,    This is release 1.2's enable of ``u_cg_corr``,
                                  u_code correlator busy, code request,       so the code memory and its port see exactly the
                                         acknowledge or code busy             edges they saw before. ``u_cg_corr`` loses the
                                                                              code terms, and outside a search its sinks only
                                                                              reload a word that is reloaded with its valid
                                                                              flag before use.
u_rec.g_slot[s].        clk_core  64     push behind a valid head into        The enable is the slot's write select, and a slot
u_cg_slot                                slot s                               is read only after it is written.
u_rec.u_cg_head         clk_core  64     head valid or push                   An empty head only copies the queued record,
                                                                              which changes only at a push. ``rec_ready`` is
                                                                              left out, because it arrives late.
u_seq.u_cg_record       clk_core  122    decision or record push              The record fields and the window load at the
                                                                              decision, the record figures at the push.
u_seq.u_cg_marker       clk_core  130    epoch marker                         The accumulating set's settings and epoch count
                                                                              change only at a marker.
u_seq.u_cg_search       clk_core  71     marker or search drain               The swap comes with a marker, and the window
                                                                              reduction and search start fall in the drain.
u_seq.u_cg_update       clk_core  16     marker or update counting            The update counter loads at the swap and counts
                                                                              only while the update runs.
u_seq.u_cg_photon       clk_core  64     FIFO word valid                      ``PHOTONS`` and the held count change only with
                                                                              a word from the FIFO.
u_seq.u_cg_discard      clk_core  32     photon discarded                     The counter steps only on a discard.
u_axi.u_cg_write        clk_cfg   113    ``s_axi_awready``                    A register write needs ``s_axi_awready``.
u_axi.u_cg_engine       clk_cfg   28     engine idle and a code access        Both starts of the code access engine need it.
                                         waiting
u_ph_fifo.g_word[w].    clk_ts    25     write of word w                      The enable is the word's write select, and a word
u_cg_word                                                                     is read only after it is written.
======================= ========= ====== ==================================== =================================================

The ``clk_core`` and ``clk_cfg`` local gates hang on their tap's net ahead of
the tap's padding, each with a local tree and pads of its own (``u_cg_code``
takes the SRAM pin rule of the regional gates). The photon FIFO's words hang
behind one buffer at the ``clk_ts`` port, and the ungated ``clk_ts`` flops
behind a tap padded to within 0.4 ns of them. The gated share counts only the
flops behind a regional gate. The 825 flops behind local gates alone are
reported apart by ``check-clocks``.

The lanes' result chain (672 flops) still shifts in every cycle of a search.
Leaf gates for it, one for at most eight flops in place of a leaf buffer of
the correlator's tree, were written and passed the trace comparison, but are
not in release 1.3. They would put the correlator's latest flops at the top
of its budget, and the measures above reached the power target without them.

The AXI read data and address stay on ``clk_cfg``. A gate on them, enabled by
``s_axi_arready``, made sign-off's gate-level simulation take the bench's
``s_axi_arvalid`` of the same edge into the ``s_axi_arready`` flop, which
Verilator then evaluates with the clock logic, and a read was lost (run r17).
The gate saved about 0.1 mW.

Every local gate has its test pin on ``scan_en``, so it is open in shift, and
its enable is timed by the clock gating check at the gate in both modes and at
every corner. Each enable is forced high while its domain's synchronized reset
is asserted, as the regional enables are, so that every flop behind a gate is
clocked in reset from any power-up state.

Resets and test
---------------

Every reset passes through ``mng_reset_sync``: two flops in the domain's clock
whose output drives the asynchronous reset pins of that domain. The reset
therefore acts on a clock edge of its own domain, and a running neighbour
never samples a flop that changes between its edges. This costs up to three
cycles of latency on assertion, which the 140 ns minimum length covers. The
photon FIFO takes the AND of ``rst_ts_n`` and ``rst_core_n`` through one
synchronizer on each side, so both sides empty and each is released by its own
clock. A read side that saw the write pointer jump back would pop a stale word,
and the minimum length lets the reset pointers cross before either side is
released.

In ``shift`` mode ``test_mode`` bypasses every reset synchronizer. Scan uses
the kit's scan flops in eight ``clk_core`` chains and one each for ``clk_cfg``
and ``clk_ts``, stitched by placement. No chain ends on a synchronizer's first
stage.

Verification
------------

The testbench checks the block at its ports against the reference model. Its
twelve runs are the ones that sign-off uses for its bench, coverage, mutant and
gate-level checks, and sign-off's design check allows no more than twelve, so
new checks go into the existing runs. The workload run stays exactly as it
was, because its activity gives the power figure. ``make initial-states``
repeats every run from zeros, ones and 20 random initial states, and ``make
trace-compare`` compares every output port at each clock edge with release
1.2's RTL (commit 96ce50a).

Mutants
~~~~~~~

Sign-off's mutants check of release 1.3 (run r22) left five survivors. Three
are now killed by checks in existing runs, and two change no port.

======= ============================================ ===============================================
Mutant  Change                                       Answer
======= ============================================ ===============================================
19      ``u_axi``: a code write starts whether or    ``test=code``, check ``code_read_behind_write``.
        not the engine is busy, its acknowledge is   The write starts again in the cycle that
        high or the core is in reset                 completes it, which holds the request one
                                                     ``clk_cfg`` cycle longer, so a read that waits
                                                     behind it answers one cycle late. The check
                                                     runs at the end, so that the run's search part
                                                     keeps its timing, on which the kill of control
                                                     mutant 97 depends.
26      ``u_seq``: clearing ``enable`` while the     ``test=enable``, check
        core waits for a search leaves it waiting    ``enable_ready_after_wait``. The next enable
        instead of off                               skips the off state, so a ``STATUS`` read
                                                     accepted 257 ``clk_cfg`` cycles after it
                                                     already shows ``ready``.
27      ``u_seq``: ``tracked_window`` has no reset   ``test=resets``, check ``reset_window``.
                                                     ``STATUS`` shows the start tracked before
                                                     ``rst_core_n`` during the first search after it.
92      ``u_corr``: in a group that wraps at P, bit  Equivalent at 24 lanes, see below
        0 of the slot that decides a bank's first
        clear is stuck at 1
103     ``u_ph_fifo``: the gates of the store words  Equivalent, see below
        lose their reset term
======= ============================================ ===============================================

Mutant 92. Only the take group in which the final pass's clear begins has
both cleared and uncleared slots, so the slot index matters only when that
group also wraps at P. Working the group arithmetic of ``mng_corr`` through
every P from 256 to 2,048 and every h0 at 24 lanes leaves one case, P mod 4 =
1 with h0 = P - 23. There the mutant clears bank 1's word 0 (bin 1) when that
group is taken instead of at the word's last take. The only later read of bin
1 is the last bin of the stream, which no lane uses (lane 23 of the final pass
ends two bins before it), and the word is still cleared at its last take. A
run at P = 257 and h0 = 234 with the mutant gave the same four records as
without it. At another ``LANES`` the case must be worked again.

Mutant 103. A store word has no reset. With the term it loads the port
registers while the write side is in reset, and without it the word holds.
Both pointers restart at 0 and a word is popped only after the synchronized
write pointer shows it written, so every word is written after the reset
before it is read, and neither value reaches a port.

Sign-off draws its mutants from the text of each RTL expression and redraws
one that a proof shows equivalent, so the draw follows the RTL and not the
bench. With the frozen RTL and this bench it drew the same mutants under the
same numbers as in run r22. A change of the RTL can renumber or redraw them,
and this table must then be worked again.

Reset terms of the local gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every local gate's enable is forced high while its domain's synchronized
reset is asserted (section "Clock gating and power"). In silicon the
asynchronous reset clears the flops behind a closed gate anyway. The term is
needed where a reset is already low at power-up, as in simulation, because the
reset then never falls and a flop is cleared only at a clock edge. The table
gives, for each kind of gate, the check that fails without its term, or why no
flop behind the gate needs that edge. ``make gate-resets`` runs ``test=code``
from zeros, ones and 100 random states on a copy of the RTL without each of
four terms, and fails unless the run fails. The write gate's case is ``make
initial-states-selftest``.

============================== ================================================ ==============================
Gate                           Check that fails without the term, or argument   Shown by
============================== ================================================ ==============================
u_axi.u_cg_write               ``test=axi`` reads the configuration registers   ``make
                               at their reset values                            initial-states-selftest``,
                                                                                from zeros
u_seq.u_cg_marker              ``test=code``, ``power_up_registers``:           ``make gate-reset-marker``
                               ``STATUS[2]``
u_seq.u_cg_discard             ``test=code``, ``power_up_registers``:           ``make gate-reset-discard``
                               ``DISCARDED``
u_seq.u_cg_record              ``test=code``, ``power_up_registers``:           ``make gate-reset-record``
                               ``UPDATE_CYCLES`` and ``PHOTONS``
u_seq.u_cg_search              Every flop loads at the swap or at the start of  argument
                               its search, before a record uses it
u_seq.u_cg_update              ``update_count`` loads 1 at every swap, and      argument
                               ``UPDATE_CYCLES`` takes it only at that swap's
                               record
u_seq.u_cg_photon              ``photon_count`` restarts at the first marker    argument
                               and at every swap, before any photon counts,
                               and ``photon_held`` loads at the swap
u_rec.g_slot[s].u_cg_slot      Slot data has no reset and is read only after a  argument
                               push writes it
u_rec.u_cg_head                Head data has no reset, so it holds no record in argument
                               reset with or without the term, and the head
                               loads at the push that raises ``rec_valid``
u_axi.u_cg_engine              The access registers have no reset and load at   argument
                               the edge that raises the request of every code
                               access
u_ph_fifo.g_word[w].u_cg_word  Mutant 103 above                                 argument
u_cg_code                      ``test=code``: with its enable flop reset to 0,  ``make gate-reset-code``
                               the code port's acknowledge can keep a power-up
                               1 in the idle state, which no request clears,
                               so the first code write is never answered
                               (``axi_okay``)
============================== ================================================ ==============================

With the term of each of the seven argued kinds removed in turn, ``make
initial-states`` still passed every run from zeros, ones and 20 random states.
That supports the arguments but proves nothing, since the code gate's case
also passed there and fails only from 18 of 300 random states of
``test=code``.

Memories
--------

Histogram set s, bank k is ``u_hist<s>_b<k>`` (RM_IHPSG13_2P_512x16_c2_bm_bist,
402.61 x 219.77 um). The code memory is ``u_code``
(RM_IHPSG13_1P_512x16_c2_bm_bist, 236.80 x 191.34 um). BIST inputs are tied
inactive, A_DLY and B_DLY are tied high, and the bit masks are all ones except
for code writes with byte strobes. The slow-corner clock to data out is 6.36 to
6.67 ns before the 5% derate, so every read is registered by a flop at the
macro's pin edge with no logic in between.

Floorplan
---------

The cell estimate was 0.64 mm2 (0.31 mm2 of it scan flops) and the SRAMs take
0.753 mm2, so 53% utilization needed a core of about 2.65 mm2, which at 3:2 is
about 1,990 x 1,330 um. The outline is now set from the synthesized area
(0.626 mm2 of cells, 0.091 mm2 more once the flops become scan flops) times
the growth that run r07 measured from there to its final layout (808,054 um2,
a factor of 1.128), plus the SRAMs, over 0.53. The core takes the whole number
of rows that fits that area, 2,098.08 x 1,398.60 um, inside a margin of 10.08
um at the sides and 11.34 um at the top and bottom for the pins and the supply
ring, so the die is 2,118.24 x 1,421.28 um (3.011 mm2). It is 51.9% full at
placement and 53.3% at the end (run r12, commit 4ffc436).

The SRAMs form two rows flush with the core's long edges, pins facing the
middle band:

- North row (set 1, R0, pins down): ``u_hist1_b0``, ``u_hist1_b1``, a 250 um
  channel for the north ports and the trunk, ``u_hist1_b2``, ``u_hist1_b3``.
- South row (set 0, MX, pins up): ``u_hist0_b0``, ``u_hist0_b1``, ``u_code``,
  ``u_hist0_b2``, ``u_hist0_b3``. If the core is narrower than 1,930 um,
  ``u_code`` moves into the middle band with its pins facing the correlator.

The middle band (about 970 um high) holds the logic. The photon port enters
at the west edge, the record port leaves at the east edge and the AXI port and
clocks come down the channel, so the placer puts the photon FIFO and fold unit
to the west, the correlator in the centre and the surface finder and record
queue to the east without further guides. Each read register is fixed before
global placement in one of the two rows beyond the halo at its own SRAM data
pin, odd and even bits in different rows, because the pins spread over the
whole 400 um edge and a register elsewhere would load the pin beyond its
64 fF. The channel mouth gets a soft blockage.

The grid has Metal1 rails, horizontal Metal5 straps (also across the SRAMs'
Metal4 supply pins) and vertical TopMetal1 straps, which carry the block's
supply pins. VDDARRAY! joins VDD. Signals stay on Metal1 to Metal5, and
TopMetal2 is left to the chip.

Spare cells
-----------

The base layers carry 52 groups of spare cells, so that a functional fix of
about 20 gates and 4 flops can later be made in the metal layers alone. A
group is 20 cells and 286.7 um2, and the 52 groups take 1,040 cells and
14,907 um2, 0.51% of the core.

============ ======================== ===== ==========================================
Kind         Cell                     Count Inputs
============ ======================== ===== ==========================================
flop         sg13g2_sdfrbpq_1         2     D, SCD, SCE and CLK low, RESET_B high
nand2        sg13g2_nand2_1           2     low
nor2         sg13g2_nor2_1            2     low
inv          sg13g2_inv_1             2     low
aoi21        sg13g2_a21oi_1           1     low
xor2         sg13g2_xor2_1            1     low
mux2         sg13g2_mux2_1            1     low
buf4         sg13g2_buf_4             1     low
delay        sg13g2_dlygate4sd3_1     1     low (0.7 ns at the slow corner)
diode        sg13g2_antennanp         2     pin open
tiehi        sg13g2_tiehi             1     drives the two RESET_B pins
tielo        sg13g2_tielo             4     eight, eight, eight and four loads
============ ======================== ===== ==========================================

Every output is open, and no tie net leaves its group. A group needs four
tie-low cells because the kit's fanout limit of 8 binds tie nets too. A cell is
named ``spare_<unit>_<group>_<kind>_<index>`` (for example
``spare_corr_07_nand2_1``), where the unit is the one with most flops within
150 um of the group's site and the group number runs over the lattice from
south-west to north-east.

============ ====== ==========
Unit         Groups Area (um2)
============ ====== ==========
corr         25     7,167
sf           7      2,007
fifo         6      1,720
hist0        5      1,433
rec          4      1,147
seq          3      860
fold         2      573
============ ====== ==========

The sites lie on a staggered lattice over the middle band. Five rows run
208.7 um apart, the outer two a quarter pitch inside the band. Even rows hold
ten groups at the centres of equal columns (209.8 um apart), and odd rows
eleven, from 15 um inside each core edge at 206.8 um. Every point of the band
is then within about 131 um of a site, against the 150 um that a fix may have
to reach. The SRAM read registers sit at the band's edges and are covered
too. ``check-spares`` measures the largest distance from a flop of the design
to the centre of its nearest group on the placed and the final database. In
trial r24 the worst is 130.5 um (``u_corr.queue[3][63]`` to group ``corr_14``)
on both.

The groups are created after global placement (``flow/spares.tcl``) and
legalized with the design. Once legal, every spare is FIRM, and the gates and
tie cells are dont_touch, so that no later placement, repair, tree, antenna or
ECO step moves, resizes or reuses one. The flops are left without dont_touch,
because the tree builder stops on a held flop. ``check-spares`` lists every
spare by name, master and place on both databases and fails on any
difference. The spare flops are on no clock net and no chain, so scan
stitching, the unclocked register check, the floorplan check's chain count and
``check-clocks`` leave them out, each only after ``spare_fault`` in
``flow/spare_lib.tcl`` has found the cell a true spare.

A metal-only fix uses a spare as follows. Each input that the fix needs is cut
from its tie net and joined to the new net, and the tie cell keeps its other
loads. A flop's CLK joins the leaf net of the local clock tree that serves the
flops it works with, within that buffer's fanout of 8, and its RESET_B joins
the domain's reset net or stays tied high. A flop that must be scanned is put
into the chain of its clock between two neighbouring chain flops (SCD from the
one before, Q to the SCD of the one after, SCE on the nearest ``scan_en``
buffer). Where a new path is short for hold, as into an SRAM input (up to
1.0 ns at the slow corner) or on a chain, the group's delay cell goes in front
of the input. A new wire that reaches over 90% of the antenna rule gets one
of the group's diodes on the gate's net.

Key margins
-----------

SRAM read. 6.67 ns x 1.05 is 7.00 ns. With the register's setup (about
0.2 ns) and 0.26 ns of uncertainty, 1.2 ns is left for wire and skew, so the
read register sits at the pin and the macro clock is no later than the
register's.

Increment loop. The read register of the farthest bank is up to 2 mm from the
fold unit. That leaves about 4.7 ns for the bank select, forward mux and
16-bit increment, which need about 2.4 ns.

SRAM inputs. Address and data hold is up to 1.0 ns at the slow corner, so
inputs driven from nearby flops need hold cells. ``clk_cfg`` to ``u_code``
paths see the skew of two separate trees.

Port budgets. The ``rec_*`` and ``s_axi_*`` delays count from the mean clock
arrival at our registers, because the top balances our tree to its
neighbours, so our insertion delay cancels and only the skew of the port
register against the mean is lost. ``rec_ready`` has 8.70 - 4.3 - 0.26 =
4.14 ns to its flop, and the ``rec_*`` outputs 4.54 ns from their flops, which
therefore sit at the east edge. The AXI ports have
17.40 - 9.5 - 0.52 = 7.38 ns inside the block in each direction.

Photon port. The budget is against the ``clk_ts`` pin, and even a 1 ns tree
leaves hold on every ``ph_*`` input about 0.4 ns short at the slow corner. Each
``ph_*`` input therefore gets one planned delay cell (sg13g2_dlygate4sd3_1).

Insertion delay. The top matches our clocks to its neighbours at 2.3 to 2.7 ns.
The trunk brings the gates' clock pins to about 0.7 to 0.9 ns, the gate and its
buffer take about 0.4 ns, and the local trees and pads the rest. Because every
branch is padded to 2.5 ns, the enable of each gate has about 1.6 to 1.8 ns less
than a cycle (the gap between its flop and the gate), and the SRAM read loses
nothing, since each macro clock arrives just before its read register.

Integration
-----------

Supply. The block's supply pins are its vertical TopMetal1 straps (4 um wide,
VDD and VSS alternating, 75.6 um apart for each net). The chip must cross them
with horizontal TopMetal2 straps, VDD and VSS alternating, at most 151.2 um
apart for each net, and join them where they cross. The static IR drop
analysis feeds the block at exactly those crossings (the points are written
from the final layout into the sign-off configuration by ``make
supply-sources``), so the block's own drop is what the chip adds its grid's
drop to. The two must stay within the 2.5% per rail together.

Clocks. ``clk_core`` and ``clk_cfg`` reach every flop and SRAM clock pin
2.3 to 2.7 ns after their ports at the slow corner, and ``clk_ts`` about
0.8 ns after its port. The port budgets count from the mean arrival, so the
top balances its neighbours to that mean.

Status
------

Release 1.4 is commit c8b94f8, signed off by its release run r25. It is a
full implementation of release 1.3's RTL (commit e23b02d) with the spare
groups of section "Spare cells", the fill measurement of the
integration notes and the checks of section "Verification". The RTL is
unchanged and stays frozen: a later change of ``rtl/`` needs a failing test or
report as its reason, named in its commit. Release 1.3 is commit e23b02d,
signed off by its release run r22, and draws 22.77 mW on release 1.2's
workload against 37.10 mW. Release 1.2 is commit a2ce80c, signed off by its
release run r15. It added ``PHOTONS`` as an ECO on release 1.1's routed
database, and its change of the RTL, model and bench is merged into
``rtl/``, ``model/`` and ``tb/``. Release 1.1 is commit 4ffc436, signed off
by its release run r12. Release 1.0 (commit dba0fe8, run r10) came before it.
