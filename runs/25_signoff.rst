.. ======================================================================
.. 25_signoff.rst
.. Sign-off of release 1.3
.. ======================================================================

==================================
Run 25: sign-off of release 1.3
==================================

``make signoff SIGNOFF_FLAGS=--record`` was run in the working checkout at
commit ``11e20e3`` on eight threads. It took release 1.2's routed block
(routed DEF MD5 ``57c5919cc17c9f228f66159e4cffe636``), made the change of
run 24 on it (routed DEF MD5 ``dd180ec1d84fe364bde02751285e1d9a``) and ran
the change's configuration, ``signoff/padauk_lora_eco.toml``, with the
patched copy's testbench. The command gave ``SIGNOFF PASS``, with every
goal of the change met, and wrote the configuration's figures to
``runs/signoff.csv``. Every project check then passed on the changed
layout.

.. code-block:: text

   PASS  frozen       16 of 16 items passed, 294 s
   PASS  equiv        6 of 6 items passed, 301 s
   PASS  slack        36 of 36 items passed, 314 s
   PASS  rtl          7 of 7 items passed, 894 s
   PASS  bench        16 of 16 items passed, 1012 s
   PASS  gatesim      24 of 24 items passed, 1675 s
   PASS  drc          3 of 3 items passed, 2079 s
   PASS  mutants      2 of 2 items passed, 2146 s
   PASS  goals        10 of 10 items passed, 0 s
       pass cells_added 0 (at most 0), cells_removed 0, cells_moved 0, cells_resized 0
       pass nets_rerouted 56 (at most 56)
       pass hold_slack_ns 0.011027 (at least 0.01)
   PASS  faults       9 of 9 items passed, 41 s
   SIGNOFF PASS padauk_lora_eco: 30 passed; not applicable: antenna, rebuilt, levels, record

The ``frozen`` check found no change to the base layers, ports, pins, pin
order, outline or clock tree, and none on V4 and M5 to M9. The gate-level
runs took the patched bench, with its BUSY, drain and DR-32 and DR-33
cases, through the synthesized patched RTL and the changed netlist. The
project's checks gave the floorplan 19 of 19 (the utilization item is
left to ``make utilization`` on a routed layout), with 26 of the 646
spares in use, scan shift 0 faults over the same 12 chains, the
four-state reset check on the patched RTL 0 faults in 1,241 checks,
utilization 52.98%, SLVT share 0%, every stage within 29.8 ps of stage 4
(92.9 ps), and the window below.

.. code-block:: text

   Late   base input setup at SS               36.4 ps  base_valid
   Late   output hold at FF / 0.619            66.4 ps  res_data[120]
   Early  base input hold at FF / 0.619        23.6 ps  base_data[118]
   Early  output setup at SS                  118.7 ps  res_data[28]
   Window  -23.6 ps to +36.4 ps at SS, -14.6 ps to +22.6 ps at FF

Every figure that sign-off measures is compared below with release 1.2,
whose figures are those of run 20.

==============================  =========================  ==========================
Figure                          Release 1.2 (run 20)       Release 1.3 (run 25)
==============================  =========================  ==========================
Setup, SS                       +38.8 ps                   +36.4 ps
Hold, FF and SS                 +11.0 ps, +35.8 ps         +11.0 ps, +35.2 ps
Output setup, SS                +116.3 ps                  +118.7 ps
Setup in shift mode, SS         +548.2 ps                  +463.0 ps
Port skew, clock skew           10.7 ps, 28.7 ps           10.7 ps, 28.7 ps
Clock slew, latency (SS)        27.5 ps, 295.4 ps          27.5 ps, 295.4 ps
Stage slack, stages 2 to 12     within 29.8 ps of 92.9     within 29.8 ps of 92.9
Latency, cycles per token       13, 2,057                  13, 2,057
Bench items, bit-exact          16 of 16                   16 of 16
IR drop, VDD and VSS            1.57%, 1.51%               1.55%, 1.50%
Utilization (own check)         52.98%                     52.98%
Placed cells, cell area         65,815, 9,880 um2          65,815, 9,880 um2
Wire, vias                      513,045 um, 622,703        514,307 um, 623,243
DRC, LVS                        0, 0                       0, 0
DRC stock markers               59,465                     59,465
Coverage, lines and branches    99.8%, 99.5%               99.8%, 99.5%
Mutants, data and control       100%, 95%                  100%, 95%
RTL points on random cycles     9 of 37,071                9 of 37,073
Power, workload                 91.45 mW                   90.92 mW
Faults caught                   8 of 8                     9 of 9
Spares in use                   0 of 646                   26 of 646
Engine clock window (SS)        23.9 ps early to 38.8 ps   23.6 ps early to 36.4 ps
                                late                       late
==============================  =========================  ==========================

Setup at SS fell by 2.4 ps on the same path, ``base_valid`` to the pass
beat counter, whose data and clock delays are unchanged to the tenth of a
ps. The sign-off constraints refer the base input delays to a register
near the mean clock arrival, and on the changed layout they take
``columns[0].dot.shift_4[9][2]``, clocked at 319.3 ps, instead of
``scheduler.pass_token[2]`` at 316.9 ps, so the input arrives 2.4 ps later.
The engine clock window's late side moves with it. Hold at SS, on an
activation input, fell by 0.6 ps, and that cause was not traced. Setup in
shift mode fell because its worst path now runs through the AO22 that
joins BUSY ahead of ``registers.snapshot_data[16]``, a crossing from
``clk`` to ``hclk`` timed against 833 ps. The power was measured on the
patched bench's workload run, which also reads ACTIVE in the background,
and the wire grew by the change's 1,471 um less the old wire of the 31
nets routed again. The RTL check has two more compare points than in run
20, and the same 9 rest on random cycles.
