.. ======================================================================
.. 03_timing_rework.rst
.. RTL timing rework after the first placement
.. ======================================================================

==================================
Run 03: timing rework in the RTL
==================================

Run 02 left the compute clock 34.9 ps short after resizing, with the worst
paths in the column's exponent search and carry-propagate sum and in the
adder's alignment distance (run 02). The RTL was changed at each of these
paths, and placement of commit ``997c783`` met timing at SS.

The changes are listed below with the path that called for each.

=====================================  =========================================
Path (run 02)                          Change
=====================================  =========================================
``weight_2`` to ``quad_maximum_3``     Exponent sums formed for every weight
                                       word ahead of the select, and the
                                       largest-exponent search done by quads
                                       of six parallel comparisons
``carry_row_6`` to ``magnitude_7``     Last carry-save levels from two-input
                                       gates, rounding increment as a kept
                                       prefix AND
``sum_9`` to ``shift_10``              Both alignment distances from a kept
                                       prefix tree, the smaller significand
                                       stored inverted for a subtraction
``base_ready`` fanout                  Port register drives the pin alone,
                                       with a copy for the logic
=====================================  =========================================

The kept nets stop synthesis from folding the prefix levels back into
ripple chains and full-adder cells, which it chooses because it sees no
wires. Synthesis now gives 57,340 cells and 12,120 registers, 8% more
cells than run 01 for the wider exponent logic.

The placement results before and after are given below.

=============================  ==========  ==========
Detailed placement at SS       Run 02      Run 03
=============================  ==========  ==========
Worst setup slack (ps)         -34.9       +20.3
Total negative slack (ns)      -0.14       0.00
=============================  ==========  ==========

The arithmetic unit testbench (50,000 items of each kind), the twelve
top-level runs at four and at two columns, and the four-state reset check
passed on this RTL.
