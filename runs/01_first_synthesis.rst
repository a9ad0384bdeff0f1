.. ======================================================================
.. 01_first_synthesis.rst
.. First synthesis and the choice of COLUMNS
.. ======================================================================

==================================
Run 01: first synthesis
==================================

The complete RTL was synthesized at the SS corner with LVT and RVT cells,
registers kept as written and DFFHQx4 barred. The block came out at 52,235
cells with four columns and 34,243 with two. Four columns is nearer the
estimate of 49,000 cells, so ``COLUMNS`` stays 4. Synthesis took 12 s on
four threads.

The cell counts of a later synthesis of the same RTL (53,149 cells) are
listed by unit below, against the plan's figures.

====================  ==========  ============
Unit                  Cells       Planned
====================  ==========  ============
dot_column (each)     7,829       8,500
fp32_adder (each)     1,252-1,291 1,100
partial_control       8,621       3,000
base_pipeline         2,573       3,000
activation_buffer     2,064       1,200
ahb_registers         1,193       1,000
top level             795         100
weight_buffer         650         2,200
segment_scheduler     518         1,000
requantizer           140         (in partial_control)
====================  ==========  ============

``partial_control`` is almost three times its plan because it holds the
accumulators (16 x 32 bits), the init and save banks of the swap (2 x 16 x
32 bits) and the operand registers of the adders, which the plan counted
under ``fp32_adder``. The total is 8% above the estimate, well inside the
limit of twice the estimate.

Synthesis estimated the compute clock missed by 3 ps before placement. With
SLVT cells allowed, 3% of cells were SLVT and the estimate met by 1 ps, so
SLVT stays barred until placement shows a need.
