.. ======================================================================
.. 43_signoff_rtl.rst
.. First sign-off of release 1.5, its RTL check failed
.. ======================================================================

=====================================================
Run 43: first sign-off of release 1.5, RTL check
=====================================================

``make signoff SIGNOFF_FLAGS=--record`` was run in the working checkout
at commit ``78892a0`` on the layout of run 42, which has the gates of
section 3.2 of the specification, partial control's gates without their
reset term, the tree's rule on every clock net, the centred gates and the
routed-block repair on the OpenROAD extraction. Both configurations passed
28 checks and failed one, ``rtl``, and every project check passed.

.. code-block:: text

   ERROR rtl          0 of 1 items passed, 574 s
           error run: read_slang: these cells are in no Liberty file and no
           [[macro]]: $mem_v2; read_verilog: ... rtl/dot_column.sv:85: ERROR
   PASS  slack        36 of 36 items passed, 1554 s
   PASS  power        4 of 4 items passed, 1657 s
   PASS  mutants      2 of 2 items passed, 3342 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       14 of 14 items passed, 68 s
   SIGNOFF FAIL padauk_lora_1300 (not signed off): 28 passed; failed: rtl

The command's RTL reader took ``accumulator_12``, ``save_12`` and
``restore_9`` for memories. Their words now load on different gated
clocks, which a memory cannot have, so the memory was left unmapped, and
the second reader does not take SystemVerilog. The three arrays are
packed from run 44, and a read of the RTL with the same reader then left
no memory. The netlist's registers are unchanged in function.

The other figures are listed below beside release 1.4's (run 33).

==============================  ====================  ====================  ====================  ====================
Figure                          1.4, 1.3 GHz          Run 43, 1.3 GHz       1.4, 1.2 GHz          Run 43, 1.2 GHz
==============================  ====================  ====================  ====================  ====================
Power on the workload, TT       97.06 mW              81.31 mW              89.60 mW              75.05 mW
Energy of the workload run      2,235 nJ              1,872 nJ              2,235 nJ              1,872 nJ
Leakage, TT                     0.919 mW              0.921 mW              0.919 mW              0.921 mW
Setup at SS                     +10.3 ps              +8.5 ps               +33.4 ps              +31.6 ps
Hold at FF                      +12.6 ps              +11.0 ps              +12.6 ps              +11.0 ps
Engine window at SS             -23.3 to +10.3 ps     -18.0 to +8.5 ps      -23.3 to +33.4 ps     -18.0 to +31.6 ps
IR drop, worst rail             1.37%                 1.40%                 1.27%                 1.29%
Clock insertion, port skew      262 ps, 7.6 ps        303 ps, 11.3 ps       the same              the same
Worst stage, spread             +49.3 ps, 39.9 ps     +39.7 ps, 45.2 ps     +113.4 ps, 39.9 ps    +103.8 ps, 45.2 ps
Utilization (own check)         52.67%                52.53%                the same              the same
Placed cells, synthesis cells   64,494, 55,938        63,170, 52,406        the same              the same
Mutants, data and control       100%, 95%             96.7%, 85%            100%, 95%             96.7%, 85%
Faults caught                   10 of 10              14 of 14              1 of 1                1 of 1
==============================  ====================  ====================  ====================  ====================

Of the four mutants that survived, one concerns the new gates: the SRAM
gate of the partial store with its enable held at 1
(``rtl/sram_128x64.sv:24``), which changes no result. The other three
hold the reset synchronizer's output at 1 in the logic of a register.
The unit bench of
the SRAM wrappers catches that kind of mutant by counting the macro's
clock edges (fault ``sram_gate_enable_high``), and ``make rtl-equiv``
proves the RTL without it equal to release 1.4's. The flow's power
reports of the same layout gave 58.16 mW after the tree and 58.19 mW on
the routed block for the instances, against sign-off's 58.74 mW (81.31
less the 22.57 mW of SRAM estimates).
