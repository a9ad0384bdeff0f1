.. ======================================================================
.. 50_signoff.rst
.. Release 1.6 at both grades, IR share missed
.. ======================================================================

========================================
Run 50: sign-off of release 1.6
========================================

Commit ``4ad7721`` holds the SCALE_BIAS mend, the unit bench that checks
it and the denser M8 mesh of run 49. In a clean checkout, with release
1.6's synthesis, ``make final constraints views`` built the layout
(routed DEF MD5 ``f3675985d168a5ad9073cdc5865b10dc``), and the sign-off
command ran each grade's configuration with ``--record`` in a checkout
of its own on that build, beside the flow's power reports after the tree
and on the routed block. The project's checks then ran on the same
build.

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 2388 s
           fail drop/VDD: 1.1644 % (at most 1), 8.15 mV at hold9581 (193.671, 153.09)
           fail drop/VSS: 1.2887 % (at most 1), 9.02 mV at hold12014 (193.563, 152.82)
   ERROR faults       13 of 14 items passed, 64 s
           error lef_pin_moved: the command fails without the fault: make: *** [Makefile:191: lef-compare] Error 1
   SIGNOFF FAIL padauk_lora_1300 (not signed off): 27 passed; failed: faults; open: ir; not applicable: frozen, antenna, rebuilt, levels, record

   OPEN  ir           0 of 2 items passed, 2561 s
           fail drop/VDD: 1.0754 % (at most 1), 7.53 mV at hold9581 (193.671, 153.09)
           fail drop/VSS: 1.1906 % (at most 1), 8.33 mV at hold12014 (193.563, 152.82)
   SIGNOFF OPEN padauk_lora (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, levels, record

At 1.2 GHz every check passed but ``ir``, which a row of ``tb/pending``
holds open, so the verdict is ``SIGNOFF OPEN``. At 1.3 GHz ``ir`` is open
in the same way, and the fault check errs on ``lef_pin_moved``, whose
planted fault needs the LEF comparison to pass without it, so the verdict
is ``SIGNOFF FAIL``. The block is not signed off at either grade. The worst drop lies in the top cell row at
x = 193.6 um on both rails, where release 1.5's also lay.

=============================  =================  =================  =================  =================
Figure                         1.5, 1.3 GHz       Run 50, 1.3 GHz    1.5, 1.2 GHz       Run 50, 1.2 GHz
=============================  =================  =================  =================  =================
Setup at SS                    +15.7 ps           +11.0 ps           +38.8 ps           +34.1 ps
Hold at FF, SS                 +12.1, +30.5 ps    +12.2, +33.4 ps    the same           +12.2, +33.4 ps
IR drop, VDD and VSS           1.50%, 1.38%       1.16%, 1.29%       1.38% (worst)      1.08%, 1.19%
Power on the workload, TT      80.69 mW           82.75 mW           74.48 mW           76.37 mW
Leakage, TT                    0.922 mW           0.924 mW           0.922 mW           0.924 mW
Energy of the workload run     1,858 nJ           1,906 nJ           1,858 nJ           1,905 nJ
Port skew                      13.3 ps            14.2 ps            the same           14.2 ps
Engine window at SS            -23.2 to +15.7 ps  -19.7 to +11.0 ps  -23.2 to +38.8 ps  -19.7 to +34.1 ps
Cell area, placed cells        9,564 um2, 62,146  9,736 um2, 63,568  the same           the same
Synthesis cells                52,393             52,448             the same           the same
Wire length                    496,598 um         534,991 um         the same           the same
Gate-level runs, DRC, LVS      24/24, 0, pass     24/24, 0, pass     24/24, 0, pass     24/24, 0, pass
=============================  =================  =================  =================  =================

The project's checks gave the following.

* Floorplan 20 of 20, scan shift 12 chains with 0 faults, four-state
  reset 0 faults in 1,332 checks, utilization 52.66%, SLVT 0%.
* 91 gate enables with the two allowed, 876 clock nets with the rule and
  no signal wire closer than it.
* Stage slack within 65 ps of stage 4 at both grades (+40.9 ps at
  1.3 GHz, +105.0 ps at 1.2 GHz).
* Engine window -19.7 to +11.0 ps at 1.3 GHz and -19.7 to +34.1 ps at
  1.2 GHz at SS, and the power breakdown of each grade's run.
* The LEF comparison failed on one difference: the 14 ``VDD`` stripes on
  M9 end at y 154.16 um in place of 153.37 um, because the last M8 strap
  (offset 2.7 um, pitch 5.4 um) lies past the core. A layout with an
  offset of 1.5 um kept them, but its placement moved and the flow read
  +3.5 ps of hold at FF, so it was not signed off.
* The flow's power reports gave 59.60 mW of instances after the tree and 59.73 mW on the routed block
  (release 1.5: 57.92 and 57.65 mW).

The views read back with a ``clk`` insertion of 305.2 ps at SS and
197.8 ps at FF (release 1.5: 283.2 and 178.4 ps).

CI (``.ci/run`` in a clean checkout with an empty ``HOME``) passed at
``6387bfb`` in 23 min 9 s, 12 min of it in the mutants on 8 cores, and
at ``e44273e``, with the command's checks on 14 cores, in 16 min 37 s
(coverage 99.8% lines and 99.5% branches, mutants 100% and 90%, the two
survivors release 1.4's known ones).

Not run: ``make release``, since the release bars allow nothing open;
the proof of the RTL against release 1.4, which no longer applies.
