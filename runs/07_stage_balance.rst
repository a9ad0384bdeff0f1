.. ======================================================================
.. 07_stage_balance.rst
.. Work moved across stage boundaries for the balance target
.. ======================================================================

==================================
Run 07: stage balance
==================================

Run 05 met timing but missed the stage-balance target. Stages 6 and 11
were nearly critical (11.2 and 13.4 ps), while stages 5, 9 and 10 had 82
to 104 ps to spare. The worst paths of the two critical stages were read
from the stage-slack report.

* Stage 6 (``level_sum_5`` to ``sum_row_6[11]``): three full-adder levels
  of about 370 ps, then two gate levels.
* Stage 11 (``shift_10[3]`` to ``result_11[26]``): the lost-bit mask and an
  OR reduction for the sticky bit (about 370 ps), then the adder's carry.
* Stage 12 (34.6 ps): the leading-zero count, the exponent subtraction, a
  31-bit prefix AND and the output multiplexer.

Commit ``8b2d5a4`` moves work across the boundaries. Stage 5 does a
second 3:2 level (17 rows to 12 to 9), and negative products are inverted
in stage 3, where the product paths had over 100 ps to spare. The adder's
stage 10 registers the sticky limit (the lowest set bit of the smaller
significand plus 2) and aligns each addend by the low two bits of its own
distance, so stage 11 compares once and shifts by multiples of four.
Stage 12 takes its rounding and the fraction carry from the stage-11 sum.
A carried-ahead subtraction for stage 4 made it worse (21.6 ps) and was
not kept.

The arithmetic unit testbench, the twelve top-level runs at four and two
columns and the four-state reset check passed on the new RTL. Differential
runs of the old and new adder (six million cases) and column (1.2 million
chunks) outside the repository found no mismatch.

The stage slack at SS on the routed database is given below (ps).

=======  ==========  ==========
Stage    Run 05      Run 07
=======  ==========  ==========
2        69.2        71.3
3        47.6        40.8
4        45.1        34.7
5        103.8       49.3
6        11.2        63.0
7        64.5        64.1
8        54.4        54.5
9        101.7       71.3
10       82.1        49.1
11       13.4        44.6
12       34.6        50.4
Spread   92.6        36.6
=======  ==========  ==========

Setup at SS after routing was +20.8 ps and hold at FF +6.8 ps. Synthesis
gave 55,922 cells and 11,788 registers (from 57,340 and 12,120), and the
routed cell area fell from 9,862 to 9,608 um2. The utilization on the
outline of run 05 was then 50.8%, outside the 52 +/- 1% of the
utilization check, so the outline was set again from this design
(run 08). Runs of the same logic moved single stages by up to 25 ps
between layouts, so the balance has about 28 ps of margin and not more.
