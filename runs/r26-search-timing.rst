Run r26: search timing of the RTL at every period
=================================================

The interface gave no time for the searched set to be clear after its
record, so whether a marker shortly after a record is held back could not be
predicted, and the specification's cycle budget gave totals that
``UPDATE_CYCLES`` does not read (4,181 at 32 lanes and 5,701 at 24 lanes,
where the register reads 4,182 and 5,700). We added a harness
(``tests/search_timing_tb.sv``, run by ``tests/search_timing.sh`` and ``make
search-timing``) that runs one search at a time on the RTL in Verilator, with
the kit's SRAM and cell models, and prints the ``clk_core`` cycle of each
step counted from the cycle that takes the swap marker. It sets
``INT_EPOCHS`` to 1, writes ``WINDOW`` and the next set's ``PERIOD`` before
each marker and waits for the search to end before the next one, so every
marker after the first is a swap. For each P from 256 to 2,048 it takes ten
window starts (0 to 3, P - 1 to P - 4, P - LANES - 2 and P / 2). A search
fails when ``u_corr.cleared`` comes after ``u_seq.sf_done``, when the record
and the fall of ``STATUS[3]`` are not the two cycles after the decision, when
``UPDATE_CYCLES`` differs from the cycles counted, or when the search ran
with another P or window start than the one written. The RTL is unchanged
(commit e23b02d's).

Result
------

``make search-timing`` at the five lane counts that the specification uses,
each with 17,930 searches, passed::

    24 lanes, 17930 searches: clear ends 38 cycles before the decision at least (P 257 h0 0), overhead 74 cycles at most (P 259 h0 0)
    P 2048: UPDATE_CYCLES 5700, search start 13, first group 22, last group 5659, result copy 5662, last result 5678, decision 5699, record 5700
    PASS search timing at 24 lanes, P 256 to 2048
    32 lanes, 17930 searches: clear ends 54 cycles before the decision at least (P 257 h0 1), overhead 90 cycles at most (P 259 h0 0)
    P 2048: UPDATE_CYCLES 4182, search start 13, first group 22, last group 4125, result copy 4128, last result 4160, decision 4181, record 4182
    PASS search timing at 32 lanes, P 256 to 2048
    37 lanes, 17930 searches: clear ends 8 cycles before the decision at least (P 256 h0 0), overhead 93 cycles at most (P 259 h0 0)
    P 2048: UPDATE_CYCLES 3673, search start 13, first group 22, last group 3614, result copy 3617, last result 3651, decision 3672, record 3673
    PASS search timing at 37 lanes, P 256 to 2048

========= ============= ====================== ================= ===============
Lanes     UPDATE_CYCLES Least lead of the      Largest overhead  Verdict
          at P = 2,048  clear (cycles)         (cycles)
========= ============= ====================== ================= ===============
24        5,700         38                     74                pass
26        5,195         44                     80                pass
29        4,685         46                     81                pass
32        4,182         54                     90                pass
37        3,673         8                      93                pass
38        3,668         3                      88                pass
39        3,662         -3                     82                fail at P 256
40        3,656         -9                     76                fail, P 256-260
========= ============= ====================== ================= ===============

The largest overhead comes at every P with P mod 4 = 3, and no P gives more
than the 104 cycles allowed. At P = 2,048 and 2,047 the 24-lane figures are
5,700 and 5,706, the figures that sign-off's goals hold from the bench's
workload and ``p2047`` runs. ``UPDATE_CYCLES`` depends on P and the lane
count alone: no two of the window starts of one P gave different counts, in
30,481 pairs of P and lane count.

``make search-timing SEARCH_LANES="38 39 40"`` gave the last three rows::

    39 lanes, 17930 searches: clear ends -3 cycles before the decision at least (P 256 h0 0), overhead 82 cycles at most (P 259 h0 0)
    FAIL search timing: FAIL search timing at 39 lanes: 17930 searches, P 256 to 2048, 20 failed
    40 lanes, 17930 searches: clear ends -9 cycles before the decision at least (P 256 h0 0), overhead 76 cycles at most (P 259 h0 0)
    FAIL search timing: FAIL search timing at 40 lanes: 17930 searches, P 256 to 2048, 80 failed

The least lead of the clear comes at the shortest periods. There the words
that no pass reads set the end of the clear: the sweep clears one word of
each bank a cycle from the search start, so ``u_corr.cleared`` comes 528
cycles after the swap, while the decision moves earlier as the lanes grow and
the passes fall to 7. At 39 and 40 lanes the clear ends after the decision,
and ``STATUS[3]`` falls two cycles after ``cleared``, up to 10 cycles after
the record::

    FAIL P 256 h0 0: set cleared at 528, after the decision at 519
    FAIL P 256 h0 0: record at 520 and idle at 530 after the decision at 519

With every window start of P = 256 to 272 (``SEARCH_STARTS=all
tests/search_timing.sh LANES DIR 256 272``), 38 lanes passed, 39 lanes was
late at P = 256 alone, by 3 cycles, and 40 lanes at P = 256 to 260, by up to
9. With every window start of P = 256 to 259 and of 2,045 to 2,048, the five
lane counts of the specification passed, with the same least leads and
overheads as above.

``make search-timing-selftest`` runs 40 lanes at P = 256 to 259 and passes
only when the harness fails there with the lines above.

What changed in the documents
-----------------------------

The interface now says that the searched set is clear by the cycle in which
its record is offered, that ``STATUS[3]`` falls in the next cycle, and what
happens at 39 and 40 lanes. The specification's cycle budget is the step
table of this run at P = 2,048, so its totals are ``UPDATE_CYCLES``.

Not run
-------

Each search runs on an empty set with no photons, the default code and no
AXI access during the search. The search's step timing has no data-dependent
branch in ``mng_corr`` or ``mng_sf`` (read in the RTL, not tested), and the
chip stream has priority over AXI code accesses. P between 261 and 2,044 was
run at ten window starts, not at every one. The rule for a code read behind a
code write (interface, section "Ordering on one register or word") was
counted in a scratch copy of this harness, which is not committed: a code
read alone raised ``s_axi_rvalid`` 5 ``clk_cfg`` edges after the edge that
accepted it, and one behind a code write 5 edges after the edge that raised
the write's ``s_axi_bvalid``. The bench's ``code_read_behind_write`` check
holds the same equality in the ``axi`` run.
