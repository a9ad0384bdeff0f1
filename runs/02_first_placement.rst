.. ======================================================================
.. 02_first_placement.rst
.. First placement on the designed floorplan
.. ======================================================================

==================================
Run 02: first placement
==================================

The first netlist was placed on the designed floorplan (die 315.36 x
157.68 um, core 306.72 x 153.36 um) with scan flops swapped in, 12 chains
stitched by location and 5% OCV at SS. The stages from floorplan to
detailed placement took 31 s on eight threads.

The placed design holds 56,075 standard cells, 6,444 taps and the seven
macros, with 12,278 scan flops and 24 clock gates. Utilization by the
plan's definition is 49.3% (8,867 um2 of cells and 14,342 um2 of macros
over 47,039 um2 of core). It is below 52% because the clock tree and hold
buffers are not in yet.

Timing at SS is given below.

=============================  ==========  ==========
Stage                          WNS (ps)    TNS (ns)
=============================  ==========  ==========
Global placement               -108.9      -5.34
Detailed placement, resized    -34.9       -0.14
=============================  ==========  ==========

The worst paths after global placement ran from the carry-save rows of
stage 6 into the carry-propagate sum of stage 7 of a column
(``columns[1].dot.carry_row_6[0]`` to ``magnitude_7[5]``, -108.9 ps) and
from the adder's stage-9 register into the exponent difference of stage 10
(``columns[3].adder.sum_9[26]`` to ``shift_10[4]``, -87.8 ps). After
resizing, the worst path was the weight-read register into the first
levels of the largest-exponent search (``weight_2`` to
``quad_maximum_3``, -34.9 ps). These are logic depth in stage 7 and fanout
in stage 3, as expected, and were taken back into the RTL (run 03).

A trial global route used 13.2% of the routing resources, with 3 gcell
edges over the adjusted capacity. The tightest spot (95%) lies beside the
activation bank pins at the south edge.

The placement check, the floorplan check (14 of 14) and an early sign-off
run on the placed DEF (lock, placement, sdc, constrained, exceptions, taps)
passed. Chains 0 to 10 hold 1,109 or 1,110 flops each and chain 11 the 72
flops on ``hclk``.
