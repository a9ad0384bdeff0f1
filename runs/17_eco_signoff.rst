.. ======================================================================
.. 17_eco_signoff.rst
.. Sign-off of release 1.1 on the ECO layout
.. ======================================================================

==================================
Run 17: sign-off of release 1.1
==================================

``make signoff SIGNOFF_FLAGS=--record`` was run in a clean checkout of
commit ``4da192c`` with a build folder of its own, on eight threads. It
rebuilt release 1.0 from the sources to GDS, whose routed DEF has the MD5
``c68fbaa5b1871701121d6989aab573ed`` of runs 14 and 15, then the patched
copy, its synthesis, the cone file and the ECO, and signed off the ECO
configuration. The ECO's routed DEF (MD5 ``533a1d0e...``) equals that of
the working build at the same commit. The command gave ``SIGNOFF PASS``
with equivalence, frozen, goals and faults passing, and wrote the
configuration's figures to ``runs/signoff.csv``. Every project check then
passed on the ECO layout.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 387 s
   PASS  equiv        6 of 6 items passed, 421 s
   PASS  bench        16 of 16 items passed, 1022 s
   PASS  drc          3 of 3 items passed, 2451 s
   PASS  mutants      2 of 2 items passed, 2579 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       7 of 7 items passed, 50 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS padauk_lora_eco: 30 passed; not applicable: antenna, rebuilt, levels, record

The ECO stage added 189 cells (17 registers, 171 cone cells and one
repair buffer), swept 18 and resized and moved none, and the router laid
322 touched nets again and moved 36 others. Sign-off counted 360 nets
rerouted. The new registers are clocked within 7.2 ps of the mean, and the
chains hold 1,065 to 1,073 flops.

Every figure of the targets table is compared below with release 1.0.
Release 1.0's figures are those of run 15, which built the layout of run
14.

==============================  ======================  ======================
Figure                          Release 1.0 (run 15)    Release 1.1 (run 17)
==============================  ======================  ======================
Setup, SS                       +26.4 ps                +27.0 ps
Hold, FF and SS                 +9.8 ps, +24.0 ps       +9.8 ps, +24.0 ps
Output setup, SS                +111.4 ps               +110.8 ps
Setup in shift mode, SS         +547.3 ps               +516.7 ps
Port skew, clock skew           12.0 ps, 20.1 ps        12.0 ps, 20.1 ps
Clock slew, latency (SS)        31.8 ps, 292.8 ps       31.8 ps, 292.8 ps
Stage slack, stages 2 to 12     within 23.3 ps of 88.7  within 21.1 ps of 88.7
Latency, cycles per token       13, 2,057               13, 2,057
IR drop, VDD and VSS            1.18%, 1.11%            1.18%, 1.11%
SLVT share                      0%                      0%
Utilization (own check)         52.56%                  52.60%
Cells (logic), cell area        55,897, 9,689 um2       55,988, 9,708 um2
Registers                       11,788                  11,805
DRC, LVS                        0, 0                    0, 0
DRC stock markers               60,046                  60,082
Scan                            0 faults, 12 chains     0 faults, 12 chains
Coverage, lines and branches    99.8%, 99.5%            99.8%, 99.5%
Mutants, data and control       100%, 90%               100%, 95%
Power, workload                 90.25 mW                90.29 mW
Faults caught                   6 of 6                  7 of 7
Cells added, removed            n/a                     189, 18
Cells resized, moved            n/a                     0, 0
Nets rerouted                   n/a                     360
==============================  ======================  ======================

Six figures grew worse. Power rose by 0.04 mW and the logic cells by 91,
for the count, the flag and the copied cones. Setup in shift mode lost
30.6 ps because its worst path is now the new one from
``error_hold[31]`` through the copied snapshot cone to
``snapshot_data[31]``, which still has 516.7 ps. The DRC deck left 36
more markers in the rules that stock blocks break too, which it does not
judge. Output setup lost 0.7 ps on the result path of column 0, which the
ECO did not edit, and the cause was not traced. Stage 2 lost 2.2 ps on an
untouched path of column 3 in the same way, which narrowed the stage
spread from 23.3 to 21.1 ps. Setup at SS gained 0.6 ps on the
``base_valid`` path.

The hold figures are those of 1.0 to the picosecond, since no hold path
was touched and the new paths had margin. The 8 of 37,014 compare points
of the RTL check that rest on random cycles (11 of 36,963 in run 15) lie
in ``negative_count_3`` of the columns, as before.

The project's checks on the ECO layout gave the floorplan and scan
settings 13 of 13 with the placement utilization item skipped, scan shift
0 faults, the four-state reset check on the patched RTL 0 faults in 1,241
checks, utilization 52.60%, SLVT share 0%, every stage within 65 ps of
stage 4, and the frozen exceptions equal to the ECO's edits. The mutant
draw caught all 30 data mutants and 19 of 20 control mutants. The only
survivor is the known one at ``base_pipeline.sv`` line 95, and the known
survivor at ``weight_buffer.sv`` line 149 was not drawn this time.

The bench cannot make h infinite through the block, since the largest sum
of a segment is about 2^30, so the infinity case of the rule is checked
only on the bench's own model and in the model tests.
