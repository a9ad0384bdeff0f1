.. ======================================================================
.. 29_first_layout_1300.rst
.. First whole layout at 1.3 GHz
.. ======================================================================

=====================================
Run 29: first whole layout at 1.3 GHz
=====================================

The layout of run 28 was taken to GDS at commit ``26bc0e9`` on eight
threads, with the setup margin of the tree and global-route repairs set
to 16 ps (an effective period of 753 ps, as release 1.2's 80 ps at
1.2 GHz) and SLVT read but barred from every stock step. Sign-off's
timing group was then run on the routed block under each grade's
configuration (``--only timing``), and both passed.

1 Timing
========

The flow's figures by stage are given below (ps, setup at SS).

.. code-block:: text

   Stage                     Setup SS   Hold SS   Hold FF
   tree, after repair            20.0      14.0       3.7
   global route                  16.3      13.9      -6.2
   routed, before the repair     20.4      10.7      -1.9
   routed, after the repair       4.6      25.0      12.1

The repair of the routed block added 22 hold buffers and 2 port buffers.
Every register-to-register path met the period on the tree stage, so the
repair at the effective period closed them without a threshold swap. The
sign-off figures of the timing group are listed in the following table.

==============================  ===================  ===================
Figure (func mode)              1.3 GHz              1.2 GHz
==============================  ===================  ===================
Setup at SS                     +3.9 ps              +27.0 ps
Worst register end listed       +49.1 ps             +113.2 ps
Output setup at SS              +78.4 ps             +101.5 ps
Hold at SS, FF                  +23.4 ps, +11.7 ps   +23.4 ps, +11.7 ps
==============================  ===================  ===================

The worst setup path at both grades runs from ``base_valid`` to
``base.beat_count[4]``. It carries two RVT hold buffers (``BUFx2``), one
behind the port and one behind the AND gate that feeds the eight beat
counter registers, for 69 ps at SS, because FF hold binds the path with a
minimum input delay of 0 ps. The group's hold at FF is +13.1 to +18.3 ps,
so a buffer (18.5 ps at FF) cannot be taken out, and its capture clock
arrives 48 ps ahead of the reference register at SS. Utilization was
52.78% and the SLVT share 0%.

2 Threshold swap trial
======================

The swap stage (``flow/slvt_swap.tcl``) was run alone on a copy of this
layout's tree stage. With its target at the 16 ps margin it found no path
to swap. With the target raised to 45 ps, to see the stage at work, it
kept 129 SLVT cells and took 570 back for hold, as listed below.

.. code-block:: text

   round    below  swapped     back     kept   setup WNS   open WNS
       1      268      254      141      113        25.2       30.3
       2      168      157      141       16        25.2       30.3
       5      152        6        6        0        25.2       30.3
   Stop: round 6 found no cell to swap (152 paths below the target:
         11 from excluded ports, 141 without a cell that may be swapped)

   Timing (ps)                         before      after
     setup WNS at SS                     20.0       25.2
     hold WNS at SS, FF             14.0, 4.3  14.0, 4.3
   Leakage (uW)                        before      after
     SS total                        1088.601   1093.993
     FF total                         912.430    913.009

The cells kept lie on base output paths (96, in ``partials`` and at the
top level) and column stages (33). The paths left below 45 ps start at
``base_valid`` or hold every cell below the 20 ps hold floor, so the swap
bought 5 ps and the hold buffers bound it. Hold did not move at either
corner.

3 Pins
======

``make lef-compare`` failed with 249 differences. The pin placer had put
the south activation pins, the east AHB-Lite, reset and scan pins and
``hclk`` up to 22 um from release 1.3's places, since only the west pins
were fixed by table, so the top level could not have kept its LEF pins.
Every signal pin is therefore fixed from release 1.3's LEF from run 30
on (``flow/release_1.3_pins.txt``).
