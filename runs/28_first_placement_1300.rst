.. ======================================================================
.. 28_first_placement_1300.rst
.. First placed run at 1.3 GHz
.. ======================================================================

=====================================
Run 28: first placed run at 1.3 GHz
=====================================

Release 1.3's function (its RTL and testbench folded into ``rtl/`` and
``tb/``, with BUSY as an ordinary register) was synthesized and placed
with release 1.2's layout scripts and the 1.3 GHz constraints
(``build/constraints/func_1300.sdc``), through detailed placement, on
eight threads. Synthesis gave 55,945 cells and 11,806 registers
(release 1.2: 56,013 and 11,805), with the same area within 0.2%.

The failing setup paths of the placed database were then listed by group
with ``make path-groups`` (``scripts/path_groups.tcl``), at SS on
placement estimates and ideal clocks, once under each grade's
constraints. A path belongs to the first group that either end matches.
Under 1.2 GHz the ends below 64.1 ps are listed, since every
register-to-register path loses exactly that much at 1.3 GHz.

.. code-block:: text

   Group                Ends  Worst ps  Worst path (1.3 GHz)
   base ports              0         -
   weight ports            0         -
   activation ports        0         -
   SRAM access             0         -
   column stages           9     -41.1  activations.operand_copy_1[0][30] -> columns[0].dot.exponent_2[3][3]
   control                11     -69.0  activations.read_request -> activations.ring_full

The same groups, side by side, are given in the following table.

==================  ==========================  ==========================
Group               1.3 GHz, ends below 0 ps    1.2 GHz, ends below 64.1 ps
==================  ==========================  ==========================
Base ports          0                           3, worst +54.2 ps
Weight ports        0                           0
Activation ports    0                           0
SRAM access         0                           0
Column stages       9, worst -41.1 ps           9, worst +23.0 ps
Control             11, worst -69.0 ps          11, worst -4.9 ps
==================  ==========================  ==========================

The column-stage ends are the alignment inputs of stage 3 in column 0,
fed from the activation operand copies across the west band, and the
control ends are the activation ring's full flag and its read request.
Both are nets that placement stretches before the tree and the repair,
and release 1.2's placement had 129 column-stage ends below 64.1 ps
(worst -26.2 ps), so neither group pointed to a macro on a critical
route. The floorplan, the macro placement, the west pin table and the
spare plan were therefore kept. The port groups show nothing at this
stage, because their budgets count from the mean arrival of a built tree.

The repair after the tree is then set from the effective period: release
1.2 was repaired with an 80 ps setup margin at 833.3 ps, an effective
753 ps, so 1.3 GHz takes 16 ps, and run 29 repairs to the same target.
