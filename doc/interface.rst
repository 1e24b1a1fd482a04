Mangerite-ALT interface
=======================

Mangerite-ALT takes the photon returns of one lidar beam from the timestamp
front end, folds them into range histograms modulo the code period, correlates
them against the transmitted pseudo-noise code and sends one 64-bit record per
integration period to the science formatter. Software configures it over
AXI4-Lite. This page gives everything that can be seen at the ports and in the
registers, so a testbench can be written from it alone.

Ports
-----

=============== ===== ======== ========= ==============================================
Port            Dir   Width    Clock     Use
=============== ===== ======== ========= ==============================================
clk_core        in    1                  Core clock, 115 MHz (8.70 ns)
clk_cfg         in    1                  Register clock, 57.5 MHz, from the same root
                                         as clk_core, rising edges aligned
clk_ts          in    1                  Photon clock, 100 MHz, forwarded with ph_*,
                                         asynchronous to the other two
rst_core_n      in    1        async     Core reset, active low
rst_cfg_n       in    1        async     Register reset, active low
rst_ts_n        in    1        async     Photon-side reset, active low
ph_valid        in    1        clk_ts    A word is present
ph_time         in    24       clk_ts    Return time in bins, or the epoch time
ph_epoch        in    1        clk_ts    The word is an epoch marker, not a photon
rec_valid       out   1        clk_core  A record is offered
rec_data        out   64       clk_core  The record
rec_ready       in    1        clk_core  The formatter takes the record
s_axi_awvalid   in    1        clk_cfg   AXI4-Lite write address
s_axi_awready   out   1        clk_cfg
s_axi_awaddr    in    12       clk_cfg
s_axi_wvalid    in    1        clk_cfg   AXI4-Lite write data
s_axi_wready    out   1        clk_cfg
s_axi_wdata     in    32       clk_cfg
s_axi_wstrb     in    4        clk_cfg
s_axi_bvalid    out   1        clk_cfg   AXI4-Lite write response
s_axi_bready    in    1        clk_cfg
s_axi_bresp     out   2        clk_cfg
s_axi_arvalid   in    1        clk_cfg   AXI4-Lite read address
s_axi_arready   out   1        clk_cfg
s_axi_araddr    in    12       clk_cfg
s_axi_rvalid    out   1        clk_cfg   AXI4-Lite read data
s_axi_rready    in    1        clk_cfg
s_axi_rdata     out   32       clk_cfg
s_axi_rresp     out   2        clk_cfg
scan_en         in    1                  Scan shift enable, 0 in functional use
test_mode       in    1                  Scan test mode, 0 in functional use
scan_in         in    10                 Scan chain inputs
scan_out        out   10                 Scan chain outputs
=============== ===== ======== ========= ==============================================

All outputs come straight from flip-flops. ``scan_en`` and ``test_mode`` must be
held at 0 in functional use.

Photon port
-----------

The front end writes one word in every ``clk_ts`` cycle in which ``ph_valid`` is
high. There is no back-pressure. A word with ``ph_epoch`` set is an epoch
marker: it says that a code period started at time ``ph_time``. Any other word
is a photon with return time ``ph_time``. Times count in bins and wrap at
2\ :sup:`24`.

For a photon that follows an epoch marker with time ``E``, the design forms
``rel = (ph_time - E) mod 2^24`` and the bin ``b = rel mod P``, where P is the
period of the histogram set in use. Photons before the first epoch marker after
a reset or an enable, or while the design is disabled or clearing, are
discarded and counted in ``DISCARDED``. Several photons on one bin all count,
in any spacing, including back-to-back. A bin count saturates at 65,535.

The port always keeps up with one word per ``clk_ts`` cycle. Words that arrive
while ``rst_ts_n`` or ``rst_core_n`` is asserted, or before the third rising
``clk_ts`` edge after the later of the two is released, are ignored and not
counted. Because each reset reaches the FIFO through a synchronizer, words in
the first three ``clk_ts`` cycles after the assertion may still be taken.

Record port
-----------

A record is offered with ``rec_valid`` high and is taken in a ``clk_core`` cycle
in which ``rec_valid`` and ``rec_ready`` are both high. ``rec_data`` is stable
while ``rec_valid`` waits. Up to four records are held, the one offered on
``rec_data`` included. A record that finds four held, none of them taken in
that cycle, is dropped, ``RECORDS_LOST`` counts it, and the next record that
is queued has its records-lost flag set. Records leave in the order they were
formed.

======== ============ =====================================================
Bits     Field        Meaning
======== ============ =====================================================
63       detection    The peak passed the significance test
62       recentered   The window for the next search moved
61       edge         The peak is the first or the last hypothesis of the
                      window
60       overrun      The swap that ended this integration period was held
                      back at one or more epoch markers
59       saturated    A bin of this histogram reached 65,535
58       photons_lost ``DISCARDED`` grew since the previous record was formed
57       records_lost A record was dropped since the previous queued record
56:46    range        Bin of the peak hypothesis, 0 to P - 1
45:23    signal       Excess of the peak over the background, capped at
                      2\ :sup:`23` - 1
22:0     background   Background, capped at 2\ :sup:`23` - 1
======== ============ =====================================================

Record contents
---------------

Each record comes from one histogram set ``n[0..P-1]`` after its integration
period ended, with the period P, code ``c`` and window start ``h0``
(``0 <= h0 < P``) that the search used. Chip ``j`` of code ``c`` is ``chip(j)``,
0 or 1. The search evaluates the 256 hypotheses ``m = 0..255`` of the window:

``C(m) = sum over j = 0..P-1 of n[(h0 + m + j) mod P] * chip(j)``

``C(m)`` fits in 28 bits. The surface finder then forms, with integer
arithmetic throughout:

#. The peak ``k``: the smallest ``m`` with the largest ``C(m)``.
#. The guard: hypotheses ``k - 1`` and ``k + 1`` where they lie in 0 to 255.
#. The off-peak count ``N``: 256 less the peak and its guard, so 253 when
   ``0 < k < 255`` and 254 when ``k`` is 0 or 255.
#. The off-peak sum ``O``: the sum of ``C(m)`` over the other ``N`` hypotheses.
#. The background ``B = floor(O / N)``.
#. The excess ``X = C(k) - B`` when ``C(k) > B``, else 0.
#. Detection when ``X > MIN_EXCESS`` and ``X * X >= THRESHOLD * B``.
#. The range ``r = (h0 + k) mod P``.
#. On a detection the next window starts at ``(r - 128) mod P``, so the peak
   sits at hypothesis 128 of the next search. Without a detection the window
   stays. ``recentered`` is set when the start changes.

For example, take P = 2,048, the default THRESHOLD (16) and MIN_EXCESS (256),
off-peak values of 1,000,000 and a peak of 1,005,000 at ``k = 0`` with
``C(1)`` no larger than the peak. ``N`` is 254, ``B`` is 1,000,000 and ``X`` is
5,000. The square, 25,000,000, reaches 16,000,000, so the record has
``detection``, ``edge`` and ``recentered`` set, and the next window starts at
``(h0 - 128) mod P``.

Integration and swap
--------------------

There are two histogram sets. After the clear that follows a reset or an
enable, the first epoch marker starts set 0, with the ``PERIOD``,
``CODE_SEL`` and ``INT_EPOCHS`` values current at that marker. A set
accumulates until the epoch marker that is ``INT_EPOCHS`` markers after its
start. That marker is the swap: photons after it go to the other set, which
starts with the register values current at the swap, and the set that ended is
searched. Its record comes out within 4,200 ``clk_core`` cycles of the swap at
P = 2,048 and 32 lanes (``UPDATE_CYCLES`` shows the figure).

A swap needs the other set to be clear and the previous search's decision to
be made. When either is missing at the marker, the swap is held back to the
first later marker at which both hold, photons keep counting into the current
set, and its record has ``overrun`` set. The searched set is clear by the
cycle in which its record is offered to the queue, and ``STATUS[3]`` falls in
the next ``clk_core`` cycle, from which a marker can be a swap. Only at 39 or
40 lanes (``PARAM[7:0]``) and P of 260 or less can the clear end later, and
``STATUS[3]`` then falls up to 10 cycles after the record.

The window start of a search is the one that the previous search decided, or
the value last written to ``WINDOW`` if it was written since the previous
swap, reduced modulo the set's P.

Register changes take effect at the next swap, except ``CTRL.enable``.
Clearing ``enable`` stops accumulation at once and discards the set that is
accumulating, while a running search finishes and sends its record. Setting
``enable`` again starts a clear of both sets (512 cycles) once any running
search, its histogram clear and its decision have finished. Epoch markers and
photons are discarded until that clear ends and ``STATUS.ready`` is set. When
the write that sets ``enable`` finds no search running, the clear starts two
``clk_core`` cycles after the write is accepted, and the first ``STATUS`` read
that shows ``ready`` is one accepted 258 ``clk_cfg`` cycles after the write. A
swap that has been taken is searched and reported even if ``enable`` falls
before its search starts.

Registers
---------

Registers are 32 bits wide at 4-byte offsets. ``s_axi_awaddr[1:0]`` and
``s_axi_araddr[1:0]`` are ignored. Byte strobes are applied. Unmapped offsets
read as 0 and ignore writes, read-only fields ignore writes, and all of these
answer OKAY. Fields not listed read as 0.

====== ============== ====== ============ ===========================================
Offset Name           Access Reset        Fields
====== ============== ====== ============ ===========================================
0x000  ID             RO     0x4D414C54   Block identifier
0x004  PARAM          RO     see text     [7:0] LANES, [11:8] passes per update,
                                          ceil(256 / LANES)
0x008  CTRL           RW     0            [0] enable
0x00C  PERIOD         RW     2048         [11:0] P. A write below 256 stores 256,
                                          above 2,048 stores 2,048
0x010  CODE_SEL       RW     0            [1:0] code used by the next set
0x014  INT_EPOCHS     RW     16           [15:0] epoch markers per integration
                                          period. A write of 0 stores 1
0x018  THRESHOLD      RW     16           [15:0] significance factor
0x01C  MIN_EXCESS     RW     256          [27:0] least excess for a detection
0x020  WINDOW         RW     0            [10:0] window start for the next swap
0x040  STATUS         RO*    0            [0] ready, [1] epoch seen, [2] set
                                          accumulating, [3] search busy,
                                          [4] swap held back, [26:16] window start
                                          for the next search
0x044  UPDATE_CYCLES  RO*    0            [15:0] cycles from the last swap to its
                                          record
0x048  DISCARDED      RO*    0            [31:0] photons discarded, saturating
0x04C  RECORDS_LOST   RO*    0            [15:0] records dropped, saturating
0x050  PHOTONS        RO*    0            [31:0] photons counted into the set of
                                          the last record, saturating (added in
                                          release 1.2)
0x800  CODE           RW*    not reset    Code memory, 512 words at
                                          0x800 + 4 x word, [15:0] data
====== ============== ====== ============ ===========================================

Rows marked * are core resources. They live in the ``clk_core`` domain and
answer SLVERR, with read data 0 and no effect, while the core is in reset.
The slave sees the core reset from the third or fourth rising ``clk_cfg`` edge
after ``rst_core_n`` falls, and a request accepted from then on answers
SLVERR. One accepted earlier may complete normally, with the value before or
after the reset. A code access that has not answered when the slave sees the
core reset answers SLVERR, and a code write's word may or may not have been
written.
``PARAM`` reads 0x820 at 32 lanes.

Chip ``j`` of code ``c`` is bit ``j mod 16`` of code word ``128c + j div 16``. A
code write with ``wstrb[0]`` writes bits 7:0 and with ``wstrb[1]`` bits 15:8.
The code memory keeps its contents through every reset.

``STATUS.ready`` is set while ``enable`` is set and the clear has finished.
``STATUS[1]`` is set by an epoch marker that the core takes, and falls when
``enable`` is cleared or ``rst_core_n`` or ``rst_ts_n`` is asserted.
``STATUS[2]`` is the index of the accumulating set. When no set accumulates,
it keeps the last set's index, 0 after ``rst_core_n``. ``STATUS[3]`` is set
from a swap until its search has decided and cleared, ``STATUS[4]`` says that
the current period's swap has been held back, and ``STATUS[26:16]`` shows the
window start before it is reduced modulo P. When ``enable`` is cleared,
``ready`` falls one ``clk_core`` cycle before epoch seen and swap held back.

Writes to ``PERIOD`` and ``INT_EPOCHS`` are clamped after the byte strobes are
merged with the old value, so a write of 0x1000 to ``PERIOD`` stores 256, and
a write of 0x10 with only ``wstrb[0]`` to a ``PERIOD`` of 0x400 stores 0x410.
``WINDOW`` counts as written only when ``wstrb[1:0]`` is not 0. A ``WINDOW``
write still pending at ``rst_cfg_n`` stays pending with ``WINDOW``'s reset
value, 0. After ``rst_core_n`` the first search uses ``WINDOW``, and the
tracked window start survives a disable and enable. ``rst_core_n`` sets the
tracked window start to 0, so from the swap of that first search until it
decides, ``STATUS[26:16]`` reads 0 unless ``WINDOW`` is written. The period
settings, ``THRESHOLD`` and ``MIN_EXCESS`` are all latched when a set starts
to accumulate. ``DISCARDED`` counts photons only, never epoch markers.
``UPDATE_CYCLES`` counts from the cycle in which the core takes the swap
marker to the cycle in which the record is offered to the queue.

``PHOTONS`` gives the number of photons that were folded into the histogram
set of the most recent record. Every folded photon counts, a repeat hit on a
bin and a hit on a saturated bin included, while epoch markers and discarded
photons never count. The count of a set starts at 0 when the set starts to
accumulate, keeps running while its swap is held back, and stops at
0xFFFFFFFF. ``PHOTONS`` takes the count of the searched set in the
``clk_core`` cycle in which its record is offered to the queue, the cycle in
which ``UPDATE_CYCLES`` is updated, whether the queue takes the record or
drops it. Clearing ``enable`` discards the count of the accumulating set with
the set, and ``PHOTONS`` keeps its value.

Ordering on one register or word
--------------------------------

The slave accepts at most one request in a cycle. When a complete write
(address and data) and a read are offered together, the write is accepted
first and the read one ``clk_cfg`` cycle later. Requests to one register or
to the code memory take effect in the order they were accepted, so a read
accepted after a write to the same register or code word returns the written
value. A register read may answer before an earlier code write has finished,
because the two use different resources. Only one write and one read are in
progress at a time. A write is in progress until its response is taken, and a
read until its data is taken. A write's response is given when it has taken
effect, so for the code memory a few cycles later than for a register.
Outside a search, a code read that waits behind a code write starts when the
write's response is offered, so its ``s_axi_rvalid`` rises exactly as many
``clk_cfg`` edges after the edge that raises the write's ``s_axi_bvalid`` as
that of a code read alone rises after the edge that accepts it.

The chip stream of a running search has priority on the code memory, and an
AXI access to it waits for a cycle that the search leaves free. A code word
written while a search uses that code may be read by the search either before
or after the write. ``WINDOW`` written twice before a swap applies the later
value. A register written in the same ``clk_cfg`` cycle in which the core
takes a swap marker may or may not be used by that swap.

A read of ``STATUS``, ``UPDATE_CYCLES``, ``DISCARDED``, ``RECORDS_LOST`` or
``PHOTONS`` that meets an update of that register returns either the value
before the update or the value after it, never a mix of the two. For
``PHOTONS`` and ``UPDATE_CYCLES`` a read accepted in the ``clk_cfg`` cycle
that holds the record's offer may return either value, and a read accepted
one ``clk_cfg`` cycle or more later returns the new one.

Resets
------

Each reset is asserted asynchronously at its port and reaches its own logic
through a synchronizer, so the logic is cleared at a clock edge of its own
domain. Each reset must stay asserted for at least 140 ns (16 ``clk_core``,
8 ``clk_cfg`` or 14 ``clk_ts`` cycles) with all three clocks running. That
covers the synchronizers of both photon FIFO sides and the pointer exchange
between them.

=========== ===================================================================
Reset       Effect when asserted alone
=========== ===================================================================
rst_core_n  The core stops. Both histogram sets, the search and the record
            queue are reset, and ``rec_valid`` falls. ``STATUS``,
            ``UPDATE_CYCLES``, ``DISCARDED``, ``RECORDS_LOST`` and ``PHOTONS``
            return to their reset values, except that ``STATUS[26:16]`` shows
            ``WINDOW``. Both photon FIFO sides are emptied and the epoch is
            forgotten. The other registers keep their values. Core resources
            answer SLVERR. When it ends and ``enable`` is set, the core clears
            all histogram memory (512 cycles) and then waits for an epoch
            marker.
rst_cfg_n   The registers that are not core resources return to their reset
            values, so ``enable`` falls and the core behaves as described for
            clearing it. All AXI ready and valid outputs are held low, and a
            transfer in progress is abandoned without a response.
rst_ts_n    Both photon FIFO sides are emptied and the epoch is forgotten, so
            photons are discarded until the next epoch marker. The set that is
            accumulating keeps its counts and its epoch count, and searches and
            records go on.
=========== ===================================================================

A reset acts on its logic at the second or third rising edge of that logic's
clock after the port falls, and within that window the logic runs on. An AXI
transfer, a record handshake or a photon word in those cycles may complete
normally, and words already in the photon FIFO may or may not be counted.
After that every effect in the table holds until the reset ends.

After ``rst_cfg_n`` ends, the AXI outputs are released by the third rising
``clk_cfg`` edge, and a request offered earlier waits. A core resource accessed
within four ``clk_cfg`` cycles after ``rst_core_n`` ends may still answer
SLVERR.

Scan shift writes random data into every memory, the code memory included.
After scan test the code must be loaded again, and a reset applied.
