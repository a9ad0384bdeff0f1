.. ======================================================================
.. 05_first_routed_pass.rst
.. First routed pass to GDS and the whole sign-off
.. ======================================================================

==================================
Run 05: first routed pass
==================================

Commit ``997c783`` with the clock tree and routing stages of ``c69e04f``
was taken from synthesis to GDS in 3 minutes on eight threads, and the
whole sign-off was run on it (every group, in ``func`` and ``shift`` at SS,
TT and FF, 38 minutes on eight threads). The sign-off configuration still
listed every layout check as pending, so those checks failed only because
their rows had nothing left to cover.

The flow's own reports after each stage are given below (SS setup, SS
and FF hold, ps).

===================  ==========  ==========  ==========
Stage                Setup SS    Hold SS     Hold FF
===================  ==========  ==========  ==========
Detailed placement   +20.3       (ideal)     (ideal)
Clock tree, repair   +13.7       +19.3       +9.9
Global route         +6.2        +25.5       +10.1
Final, extracted     +4.3        +21.3       +9.7
===================  ==========  ==========  ==========

Global routing ended with 20 gcell edges over their adjusted capacity,
all with free tracks, and 14.0% of the resources used. The detailed router
left no markers. Every SRAM clock pin arrives 46 to 52 ps ahead of the
mean register arrival at FF (70 to 84 ps at SS), and the worst SRAM input
hold at FF is +31.7 ps.

1 Sign-off
==========

The sign-off figures are listed below.

===============================  ================================
Figure                           Run 05
===============================  ================================
Setup, worst of all corners      +9.5 ps (SS, ``base_valid`` to
                                 ``base.beat_count[5]``)
Hold, worst of all corners       +10.1 ps (FF)
Clock skew, port skew (clk)      18.5 ps, 10.4 ps of 41.7
Cells (buffers and ties aside)   57,315
Die area                         49,726 um2 (315.36 x 157.68 um)
Standard-cell area               9,862.4 um2
Power (TT, workload)             89.9 mW
Static IR drop                   3.73% VDD, 3.81% VSS (limit 2%)
DRC                              0 judged violations
Testbench, coverage, mutants     16 of 16 runs; 99.8% lines, 99.2%
                                 branches; 27 of 30 and 17 of 20
===============================  ================================

The report's summary reads as follows.

.. code-block:: text

   PASS  size         2 of 2 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 3.7319 % (at most 2), 26.1 mV at rebuffer4001 (250.668, 139.59)
           fail drop/VSS: 3.808 % (at most 2), 26.7 mV at hold6453 (251.127, 139.32)
   FAIL  slack        36 of 37 items passed
           fail pending/*: nothing fails under the pending row padauk_lora:slack: remove the row
   OPEN  record       0 of 1 items passed

Apart from the IR drop and the record, every failed check failed only on
its stale pending row. The pending list was cut to what still fails.

2 IR drop
=========

The drop is spread over the whole core (10 to 15 mV in most places) and
peaks at 26 mV in the channel between the north-east weight banks. The
currents that the solver wrote show where it arises. The single V5 cuts
between the M5 and M6 straps carry up to 1.4 mA each, and the M6 and M7
runs between feed points lose up to 7.6 and 7.0 mV. The rails below M5
lose less than 1 mV. The M5 and M6 strap pitch was halved to 5.4 um and
the M7 pitch to 10.8 um (run 06).

3 Project checks
================

The project's own checks on the routed design gave the results below.

======================  ==========================================
Check                   Result
======================  ==========================================
Scan shift              0 faults, 12 chains (1,095 or 1,096 flops,
                        and 72 on ``hclk``)
Four-state reset        0 faults in 1,249 checks
Utilization             51.38% (target 52 +/- 1), report only
SLVT share              0.00% (limit 25%)
Stage slack             fails: stages 5, 9 and 10 lie 92.6, 90.5
                        and 70.9 ps above the worst (stage 6, 11.2 ps)
======================  ==========================================

The stage-slack table is given below (SS, extracted, ps).

=======  ==========  ==============
Stage    Worst       Above worst
=======  ==========  ==============
2        69.2        58.0
3        47.6        36.4
4        45.1        33.9
5        103.8       92.6
6        11.2        0.0
7        64.5        53.2
8        54.4        43.2
9        101.7       90.5
10       82.1        70.9
11       13.4        2.2
12       34.6        23.4
=======  ==========  ==============

Stages 6 and 11 are nearly critical while stages 5, 9 and 10 have about
100 ps to spare, so work moves across those register boundaries in the
RTL (run 07).
