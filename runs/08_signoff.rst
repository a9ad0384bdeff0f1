.. ======================================================================
.. 08_signoff.rst
.. Frozen RTL on the fixed outline, whole sign-off
.. ======================================================================

==================================
Run 08: sign-off
==================================

Commit ``76f6523`` holds the frozen RTL of run 07 on the outline set from
its routed design (core 302.40 x 151.20 um, die 311.04 x 155.52 um). It
was built from synthesis to GDS in 4.6 minutes on eight threads, and the
whole sign-off ran in 36 minutes on eight threads with ``--record``, which
wrote ``runs/signoff.csv``. The command gave ``SIGNOFF PASS``.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 350 s
   PASS  ir           2 of 2 items passed, 1081 s
   PASS  gatesim      24 of 24 items passed, 1498 s
   PASS  drc          3 of 3 items passed, 2036 s
   PASS  mutants      2 of 2 items passed, 2175 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS padauk_lora: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The main figures are listed below against run 05.

===============================  ==================  ==================
Figure                           Run 05              Run 08
===============================  ==================  ==================
Setup, worst corner (SS)         +9.5 ps             +20.2 ps
Hold, worst corner (FF)          +10.1 ps            +9.6 ps
Output setup at SS (``res_*``)   +56.5 ps            +61.1 ps
Port skew at SS (clk)            10.4 ps             10.9 ps
Clock skew, clock slew           18.5 ps, 33.0 ps    18.6 ps, 30.5 ps
Static IR drop                   3.81%               1.19%
Cells, buffers and ties aside    57,315              55,897
Standard-cell area               9,862 um2           9,607 um2
Die area                         49,726 um2          48,373 um2
Utilization                      51.4%               52.3%
Power (TT, workload)             89.9 mW             89.9 mW
Mutants caught                   27 of 30, 17 of 20  29 of 30, 18 of 20
Coverage, lines and branches     99.8%, 99.2%        99.8%, 99.5%
Latency, cycles per token        13, 2,057           13, 2,057
===============================  ==================  ==================

The worst setup path runs from the ``base_valid`` port into the pass beat
counter, and the worst hold path is a scan shift between two base buffer
entries at FF. The DRC deck ran 258 rules and judged no violation. It also
left 60,429 markers in twelve rules that stock blocks break too, which
the command does not judge. Equivalence and the RTL check compared with
``scan_en`` held at 0, and in the RTL check 9 of 36,963 compare points (in
``negative_count_3``) rest on 20,000 random cycles rather than a proof.
The DRC deck ran on 103 of the die's 512 windows, as the command chooses
them.

``make signoff`` was then run in a clean checkout of ``3437271`` (the
same RTL and flow) with a build folder of its own. It rebuilt the block
from the sources to GDS, gave ``SIGNOFF PASS`` with all 17 recorded
figures within their 2% (``record`` passed), and passed every project
check, in 46 minutes on eight threads.

The project's own checks passed on the same layout: scan shift through
all 12 chains with 0 faults, the four-state reset check with 0 faults in
1,241 checks, utilization 52.30%, SLVT share 0%, and every stage within
55.3 ps of the worst (stage 12, 26.0 ps).

Three mutants survive, within the bars. Two change nothing that an output
can show. The reset of ``pass_segment_last`` is lost in one (the register
is reloaded before any beat that reads it), and the other makes an idle
read of one weight bank that no column takes. The third is new with the
stage-balance RTL. It holds bit 1 of the sticky limit of the adder's
second operand at 1 (``fp32_adder.sv``, line 238). The base value is that
operand in the up projection, and no base value was ever the smaller
operand with its lowest set bit where the limit decides a rounding tie.
Commit ``f0c31ce`` adds such cases to the arithmetic run for every bit
position, both signs and all four lanes. The mutant then failed that run
(``got bf800004 expected bf800005`` in lane 1), and a run of the mutant
and coverage checks alone caught 30 of 30 and 18 of 20, with coverage
unchanged.

The two coverage points missed are the
adder's overflow branch and one arm of its exponent classification, which
no chunk sum reaches because a chunk sum lies below 2^22.
