.. ======================================================================
.. 41_gate_centring.rst
.. Gate centring judged at placement and after the tree
.. ======================================================================

================================================
Run 41: gate centring, placement against tree
================================================

Run 41 moved each register gate to the centre of the registers that it
clocks before the tree was built (``flow/cts.tcl``): 84 gates, by 34 um
on average. The tree stage was run again from run 40's placement with the
move left out (``CTS_GATE_CENTRE=0``), and the flow's power report was
taken on the workload at placement and after the tree of both (``make
power-place``, ``make power-cts``), at 1.3 GHz and TT.

====================================  ============  ============  ============
Class (mW)                            Placement     Tree, gates   Tree, gates
                                                    as placed     centred
====================================  ============  ============  ============
SRAM macros (their views)             11.08         11.08         11.08
Clock tree buffers                    0             8.88          8.84
Clock gates                           5.31          0.14          0.14
Register clock pins                   37.55         11.98         11.98
Register data                         18.13         7.88          7.90
Combinational                         17.64         17.51         17.48
Hold buffers                          0             0.65          0.65
Leakage                               0.92          0.92          0.92
Sum of instances                      90.63         59.03         59.00
====================================  ============  ============  ============

The placement has no tree, so each clock net drives its registers from
one pin with a slew that no tree would allow, and its register and gate
figures say nothing about the gates. It is the same placement for both
variants, because the move is made at the tree stage. After the tree the
centring saved 0.04 mW of tree power (0.5%), and setup after the tree
repair went from +14.1 to +15.1 ps. The move stays in the flow. The
placement report cannot judge a gate or tree change (DR-47), and the
tree-stage report is the one that ``make signoff`` runs, with the routed
one.
