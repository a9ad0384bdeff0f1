.. ======================================================================
.. 46_release.rst
.. Release 1.5 from a clean checkout
.. ======================================================================

==================================
Run 46: release 1.5
==================================

``make release`` was run in a clean clone of commit ``2a5e69c`` with an
empty build folder. It rebuilt the layout of run 44 (routed DEF MD5
``45f964f619be6d8ca7b3b266f00de5c2``), its views and both grades'
constraints, ran both configurations side by side with the release bars
and the flow's power reports beside them, and then the project's checks.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1279 s
   PASS  gatesim      24 of 24 items passed, 2462 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       14 of 14 items passed, 51 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS padauk_lora_1300: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS padauk_lora: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The goals were met: power 80.69 mW (at most 90.2 mW), leakage 0.922 mW
(at most 0.95 mW) and hold +12.1 ps (at least 10 ps) at 1.3 GHz. One
project check failed: the proof of the RTL against release 1.4 gave no
answer within its 1,800 s budget on the packed arrays, so ``make
release`` ended with an error after both configurations' ``SIGNOFF
PASS``. Run 43's proof of the same function with unpacked arrays passed in
470 s. After the release the proof was run again with a 6,000 s budget
on eight threads. It ended after 2,178 s with no proof, because it found
no relation between the registers of the two designs, and it asked for
the reset to be named. A third run with ``rst_n`` and ``hresetn`` held low
for 8 cycles (a copy of the job, not committed) ran out of a 3,600 s
budget on twelve threads.

.. code-block:: text

   proof: exit 2 (no answer) after 1801 s
   FAIL: RTL not proved equal to 8fec3af

The other project checks gave the floorplan, scan shift (0 faults in 12 chains),
the four-state reset, utilization 52.28%, SLVT 0%, the LEF's pins and
outline equal to release 1.4's, 91 gate enables with the two allowed, and
653 clock nets with the rule and no signal wire closer. The flow's power
reports gave 57.92 mW of instances after the tree and 57.65 mW on the
routed block. A stage-slack run on the release layout put every stage
within 47.7 ps of stage 5 (+38.3 ps at 1.3 GHz), and the engine windows
read from the two sign-off runs are below.

.. code-block:: text

   1.3 GHz  Window  -23.2 ps to +15.7 ps at SS, -14.2 ps to +9.6 ps at FF
   1.2 GHz  Window  -23.2 ps to +38.8 ps at SS, -14.2 ps to +23.6 ps at FF

===============================  ===================  ===================  ===================  ===================
Figure                           1.4, 1.3 GHz         1.5, 1.3 GHz         1.4, 1.2 GHz         1.5, 1.2 GHz
===============================  ===================  ===================  ===================  ===================
Power on the workload, TT        97.06 mW             80.69 mW             89.60 mW             74.48 mW
Leakage, TT                      0.919 mW             0.922 mW             0.919 mW             0.922 mW
Setup at SS                      +10.3 ps             +15.7 ps             +33.4 ps             +38.8 ps
Hold at FF, SS                   +12.6, +35.3 ps      +12.1, +30.5 ps      the same             the same
Engine window at SS              -23.3 to +10.3 ps    -23.2 to +15.7 ps    -23.3 to +33.4 ps    -23.2 to +38.8 ps
IR drop, worst rail              1.37%                1.50%                1.27%                1.38%
Clock insertion, port skew       262 ps, 7.6 ps       290 ps, 13.3 ps      the same             the same
Utilization (own check)          52.67%               52.28%               the same             the same
Placed cells                     64,494               62,146               the same             the same
Mutants, data and control        100%, 95%            100%, 90%            the same             the same
Coverage, lines and branches     99.8%, 99.5%         99.8%, 99.5%         the same             the same
Gate-level runs                  24 of 24             24 of 24             24 of 24             24 of 24
Faults caught                    10 of 10             14 of 14             1 of 1               1 of 1
===============================  ===================  ===================  ===================  ===================

IR drop rose from 1.37% to 1.50% at 1.3 GHz although the power fell. The
cause was not traced, and the drop stays below the 2% limit. Two control mutants survived in this draw, the same two as in
release 1.4's known limits.
