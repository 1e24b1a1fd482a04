Run r01: lane count from the placed cell count
==============================================

The plan sets ``LANES`` to the accepted value (24, 26, 29, 32 or 37) whose placed
cell count comes nearest the estimate of 31,000. We synthesized and placed the
full design at four of them with the same flow (commit f368b31: stock ABC
script with the 8.70 ns target, tie cells shared, no timing repair), and
counted the placed components, the 9 SRAMs included.

===== ========== ============ ================ ========= =========
LANES Passes     Synthesized  Placed           WNS (ns)  TNS (ns)
                 cells        components
===== ========== ============ ================ ========= =========
24    11         36,882       39,660           -4.59     -146
26    10         38,150       41,063           -5.67     -181
29    9          39,863       42,735           -5.50     -140
32    8          41,446       44,325           -4.45     -125
===== ========== ============ ================ ========= =========

Every value lies above the estimate, so 24 lanes is the nearest and is now the
RTL default. The design is about 28% larger than the plan's figures. The
correlator came to about 25,700 cells at 32 lanes against 17,500 planned, and
the surface finder to 6,300 against 3,000, mostly the two exact reciprocal
multiplies and the second pipeline stage of each lane. At 24 lanes an update
takes 11 passes of 512 cycles, so the 4,200-cycle figure of the requirement,
which is stated at 32 lanes, does not apply. The overhead beyond the passes is
held to the same 104 cycles.

The slack figures come before any timing repair and before the RTL fixes of
r02, so they only rank the variants. The lane count does not change the worst
paths, which were in the surface finder and the fold unit at every value.

Two flow faults were found on the way. ABC with a script that buffers for the
period gave 95,778 cells, half of them buffers, against 41,446 with the stock
script at no worse placed slack. ``repair_tie_fanout`` then gave each of the
6,000 flops without a reset (every kit flop has a reset pin, tied high) a tie
cell of its own, whatever ``-max_fanout`` said, so the place stage now splits
each tie net into groups of eight neighbouring loads (5,263 loads, 658 cells
at 24 lanes).
