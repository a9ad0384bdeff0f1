.. ======================================================================
.. 37_register_gates.rst
.. Register gates and the clock rule on every clock net
.. ======================================================================

=====================================================
Run 37: register gates, clock rule on every clock net
=====================================================

Run 37 laid out the SRAM gates of run 36 with partial control's 60
register gates, and with the tree's double-spacing rule put on every
clock net after the tree repair. Partial control's gates were still open
in reset, the SRAM gates took ``ce`` alone, and the routed-block repair
still aimed hold at 15 ps on the layout tool's own extraction.
Only the sign-off command's power group was run on the routed block
(``signoff run --only power``).

.. code-block:: text

   PASS  power        4 of 4 items passed, 714 s
   figures: power_mw=81.96

The breakdown gives the classes below beside release 1.4's (run 34), at
1.3 GHz on the workload run.

====================================  ================  ===========
Class (mW)                            Release 1.4       Run 37
====================================  ================  ===========
SRAM estimates added by sign-off      22.57             22.57
SRAM macros (Liberty)                 25.24             11.82
Clock tree buffers                    8.10              8.39
Clock gates                           0.04              0.14
Register clock pins                   14.49             12.00
Register data                         7.50              7.73
Combinational                         17.47             17.43
Hold buffers                          0.74              0.97
Leakage                               0.92              0.92
Total                                 97.06             81.96
====================================  ================  ===========

The SRAM gates took 13.4 mW, with each macro's clock edges now equal to
its access duty (0.121 edges a cycle for each activation bank, 0.028 for
the partial store, 0.719 for each weight bank). Partial control's
register power fell from 3.53 to 1.01 mW. The tree and the hold buffers
took back 0.6 mW.

The routed-block repair added 279 hold buffers and took setup at SS from
+28.5 to +4.6 ps in the flow's view, on ``base_valid``. With the rule on
the clock nets, global routing ended with 39 overflowed tracks and no
edge short of tracks, against 16 in run 36, and detailed routing left no
marker. The rule was on 817 nets. ``make clock-spacing`` then found the
seven SRAM gates' outputs without it, which the tree stage has put on the
rule since run 40.
