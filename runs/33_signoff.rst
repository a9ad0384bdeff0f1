.. ======================================================================
.. 33_signoff.rst
.. Sign-off of release 1.4 at both grades
.. ======================================================================

==========================================
Run 33: sign-off of release 1.4
==========================================

``make signoff SIGNOFF_FLAGS=--record`` was run in the working checkout
at commit ``04726e6``, with the routed-block repair aiming hold at 15 ps.
The stages before it were those of run 32, and the repair added 373 hold
buffers and one port buffer (routed DEF MD5
``9621d43501f86512b57385734854fd11``). Both grades' configurations were
run side by side on seven threads each and gave ``SIGNOFF PASS``, and
every project check passed.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1075 s
   PASS  gatesim      24 of 24 items passed, 2524 s
   PASS  goals        5 of 5 items passed
   PASS  faults       10 of 10 items passed
   SIGNOFF PASS padauk_lora_1300: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS padauk_lora: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The own checks gave the floorplan 20 of 20, scan shift 0 faults over 12
chains of 1,073 or 1,074 and 72 flops, the four-state reset 0 faults in
1,241 checks, utilization 52.67%, SLVT share 0%, the LEF's 813 pins and
outline equal to release 1.3's, every stage within 39.9 ps of stage 4 at
both grades, and the engine windows below.

.. code-block:: text

   1.3 GHz  Window  -23.3 ps to +10.3 ps at SS, -14.5 ps to +6.4 ps at FF
   1.2 GHz  Window  -23.3 ps to +33.4 ps at SS, -14.5 ps to +20.8 ps at FF

Every figure is compared below with release 1.3 at 1.2 GHz (run 25).

==============================  ====================  ====================  ====================
Figure                          Release 1.3, 1.2 GHz  Release 1.4, 1.3 GHz  Release 1.4, 1.2 GHz
==============================  ====================  ====================  ====================
Setup, SS                       +36.4 ps              +10.3 ps              +33.4 ps
Hold, FF and SS                 +11.0 ps, +35.2 ps    +12.6 ps, +35.3 ps    +12.6 ps, +35.3 ps
Output setup, SS                +118.7 ps             +57.4 ps              +80.5 ps
Worst column stage (stage 4)    +92.9 ps              +49.3 ps              +113.4 ps
Stage spread                    29.8 ps               39.9 ps               39.9 ps
Port skew, clock skew           10.7 ps, 28.7 ps      7.6 ps, 14.9 ps       7.6 ps, 14.9 ps
Engine window at SS             -23.6 to +36.4 ps     -23.3 to +10.3 ps     -23.3 to +33.4 ps
IR drop, worst rail             1.55%                 1.37%                 1.27%
Power on the workload, TT       90.92 mW              97.06 mW              89.60 mW
Leakage, TT                     n/a                   0.919 mW              0.919 mW
Utilization (own check)         52.98%                52.67%                52.67%
SLVT share                      0%                    0%                    0%
Placed cells, cell area         65,815, 9,880 um2     64,494, 9,739 um2     the same
DRC, LVS                        0, 0                  0, 0                  0, 0
Coverage, lines and branches    99.8%, 99.5%          99.8%, 99.5%          99.8%, 99.5%
Mutants, data and control       100%, 95%             100%, 95%             100%, 95%
Gate-level runs                 24 of 24              24 of 24 at 0.7692    24 of 24 at 0.8333
Latency, cycles per token       13, 2,057             13, 2,057             13, 2,057
==============================  ====================  ====================  ====================

The 1.3 GHz configuration's ten faults were each caught, and the 1.2 GHz
one's stage-slack fault too. The release's setup at 1.3 GHz is set by
``base_valid`` (to ``base.beat_ready``), and the engine's clock may come
at most 10.3 ps later than the block's mean port-register arrival at that
grade. Against the absolute 1.2 GHz budget of 540 ps, ``base_valid`` would
read -30.7 ps at 1.3 GHz. The IR drop is lower than release 1.3's
although the macro estimates rose by 8.5%, and the cause was not
analysed. The threshold-swap stage found no path below its target,
so no SLVT cell was placed and the leakage at both corners is that of the
LVT and RVT layout.
