Run r28: pass length where P is not a multiple of four
======================================================

The specification's cycle budget said that where P is not a multiple of four
the passes alternate between ``floor(P/4)`` and ``ceil(P/4)`` cycles plus the
repeated boundary cycle, adding 4 cycles at 32 lanes and 6 at 24 lanes. Read
as written, that adds cycles at every such P, and the section "Correlator"
said that a pass takes ``ceil(P / 4)`` cycles, which P = 2,047 contradicts.
Run r26's logs already showed the true figures: 2,045 and 2,046 take 5,700
cycles at 24 lanes like 2,048, and only 2,047 takes 5,706.

The pass generator in ``mng_corr`` counts the bins left in a pass from the
start of its current group. When fewer than four are left it either starts
the next pass on a new group (exactly four left) or repeats the group with the
low bins masked off. So pass n starts ``o = (n * P) mod 4`` bins into its
first group and takes ``ceil((P + o) / 4)`` cycles. For P mod 4 of 0, 1 or 2
that is ``ceil(P / 4)`` for every pass. For P mod 4 of 3, o runs 0, 3, 2, 1,
so passes 1 and 2 of every four take one cycle more. That gives 6 extra cycles
at 11 passes (24 lanes), 5 at 10, 4 at 9, 8 and 7. Note that ``ceil(passes /
2)`` would give 5 at 9 passes (29 to 31 lanes), where the harness reads 4.

Result
------

``make search-timing SEARCH_LANES="24 25 ... 38"`` and then ``SEARCH_LANES="39
40"`` on commit ae51798 (RTL of commit e23b02d), every P from 256 to 2,048 at
ten window starts, 17,930 searches per lane count. Lanes 24 to 38 passed, with
the same least leads and overheads as r26 at the lane counts that r26 ran.
The least lead of the clear over the decision was 3 cycles (38 lanes, P 256)
and 26 or more at every lane count from 24 to 36, so the interface's
statement that only 39 and 40 lanes clear late now rests on every lane count
at ten window starts, not only on the six that r26 ran. 39 and 40 failed as
in r26, at the short periods, on the clear against the decision::

    24 lanes, 17930 searches: clear ends 38 cycles before the decision at least (P 257 h0 0), overhead 74 cycles at most (P 259 h0 0)
    36 lanes, 17930 searches: clear ends 26 cycles before the decision at least (P 257 h0 1), overhead 63 cycles at most (P 259 h0 0)
    38 lanes, 17930 searches: clear ends 3 cycles before the decision at least (P 256 h0 0), overhead 88 cycles at most (P 259 h0 0)
    FAIL P 256 h0 0: set cleared at 528, after the decision at 519
    FAIL search timing: FAIL search timing at 40 lanes: 17930 searches, P 256 to 2048, 80 failed

For each search we took ``UPDATE_CYCLES`` less the sum of ``ceil((P + o) /
4)`` over its passes (an ``awk`` over the harness's ``SEARCH`` lines, not
committed). The remainder is one figure per lane count over every P, so the
rule holds at every P from 256 to 2,048:

====== ====== ============================ ===================== ===============
Lanes  Passes Remainder over all P         UPDATE_CYCLES at      at P = 2,047
                                           P = 2,045, 2,046,
                                           2,048
====== ====== ============================ ===================== ===============
24     11     68                           5,700                 5,706
25     11     58
26     10     75                           5,195
27     10     66
28     10     57
29     9      77                           4,685                 4,689
30     9      70
31     9      62
32     8      86                           4,182                 4,186
33     8      79
34     8      73
35     8      66
36     8      59
37     7      89                           3,673
38     7      84
39     7      78
40     7      72
====== ====== ============================ ===================== ===============

At every lane count each P with P mod 4 of 1 or 2 gave the same
``UPDATE_CYCLES`` as the next multiple of four (896 periods per lane count).
The same ``awk`` with every pass taken as ``ceil(P / 4)`` (the old statement
of the section "Correlator") gave a remainder of 68 to 74 at 24 lanes and 86
to 90 at 32 lanes, so the comparison fails on the wrong rule.

What changed
------------

The section "Correlator" states the pass length once, with o, and the cycle
budget gives what it adds: nothing for P mod 4 of 1 or 2, 4 cycles at 32 lanes
and 6 at 24 lanes for P mod 4 of 3. No RTL, test or layout changed.

Not run
-------

As in r26, each search ran on an empty set with no photons and no AXI traffic
during the search, and P from 261 to 2,044 at ten window starts rather than
every one. The ``awk`` comparison is a scratch step and is not part of ``make
search-timing``.
