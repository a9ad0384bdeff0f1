.. ======================================================================
.. 45_record.rst
.. Release layout of 1.5 and the record of its figures
.. ======================================================================

==============================================
Runs 44 and 45: release layout and its record
==============================================

Run 44 laid out commit ``d5af5d1``, with partial control's arrays packed
(routed DEF MD5 ``45f964f619be6d8ca7b3b266f00de5c2``). The routed-block
repair read hold at FF +4.9 ps before and +12.1 ps after its edits, added
59 hold buffers and one port buffer, and left setup at SS at +15.8 ps. The
command's RTL check, which run 43 failed, passed on its own on the packed
arrays (``signoff run --only rtl``):

.. code-block:: text

   PASS  rtl          1 of 1 items passed
           note: not a full proof: 6 of 37083 compare points rest on 20000
           random cycles (columns[0].dot.negative_count_3[1], ...)

The RTL's equivalence with release 1.4 was tried on planted faults, each
on a copy (``make rtl-equiv-fault``, four threads, budget 1,200 or 1,800
s). Only the adder gate without its reset term was decided.

===============================================  ==========================  =========
Planted fault                                    Result                      Time
===============================================  ==========================  =========
Weight bank's gate without its write term        exit 2, no answer           1,800 s
Partial control's feed gate held high            exit 2, no answer           1,764 s
Base entry gate without its select term          exit 2, no answer           1,802 s
Adder gate without its reset term                exit 1, ``res_data[105]``   1,031 s
                                                 differs
===============================================  ==========================  =========

The first three need a long run of traffic before they show at an output.
The fourth shows a few cycles after a compute reset, when the adder's
result register keeps its old sum on the result port.

A release run with ``--release --record`` in a clean checkout of
``f060a43`` built the same DEF, but the command refused the pair of flags
(``SIGNOFF ERROR: CI and releases compare figures with the record; write
it in a run of your own``). The project's checks of that run passed:
floorplan, scan shift (0 faults in 12 chains), four-state reset,
utilization 52.28%, SLVT 0%, the LEF's pins and outline equal, 91 gate
enables with the two allowed, 653 clock nets with the rule and no signal
wire closer than it, and the flow's power reports (57.92 mW of instances
after the tree, 57.65 mW on the routed block).

Run 45 then recorded the figures. Each configuration ran the groups that
give the recorded figures with ``--record`` on that layout, in a checkout
of its own so that neither run wrote over the other's rows of
``runs/signoff.csv``, and the two names' rows were put together.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 500 s
   PASS  bench        16 of 16 items passed, 522 s
   PASS  power        4 of 4 items passed, 881 s
   figures: synth_cells=52393 cell_area_um2=9563.8 wire_length_um=4.966e+05
            power_mw=80.69 setup_slack_ns=0.01565 hold_slack_ns=0.012084

============================  ==================  ==================  ==================  ==================
Figure                        1.4, 1.3 GHz        Run 45, 1.3 GHz     1.4, 1.2 GHz        Run 45, 1.2 GHz
============================  ==================  ==================  ==================  ==================
Power on the workload, TT     97.06 mW            80.69 mW            89.60 mW            74.48 mW
Energy of the workload run    2,235 nJ            1,858 nJ            2,235 nJ            1,858 nJ
Leakage, TT                   0.919 mW            0.922 mW            0.919 mW            0.922 mW
Setup at SS                   +10.3 ps            +15.7 ps            +33.4 ps            +38.8 ps
Hold at FF                    +12.6 ps            +12.1 ps            +12.6 ps            +12.1 ps
Cell area, placed cells       9,739 um2, 64,494   9,564 um2, 62,146   the same            the same
Synthesis cells               55,938              52,393              the same            the same
Wire length                   505,050 um          496,598 um          the same            the same
============================  ==================  ==================  ==================  ==================

The release run (run 46) compares its figures with this record.
