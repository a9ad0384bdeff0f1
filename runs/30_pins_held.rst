.. ======================================================================
.. 30_pins_held.rst
.. Layouts with release 1.3's pins held
.. ======================================================================

=========================================
Runs 30 and 31: release 1.3's pins held
=========================================

Run 30 (commit ``f0c8464``) fixed every signal pin at the place that
release 1.3's LEF gives it, before global placement, and enabled the
threshold swap after the tree. ``make lef-compare`` still found 21
differences: the scan chain stitch after global placement had placed 20
scan pins again beside the ends of their chains, up to 13.8 um away, and
``scan_in[11]`` and ``ahb_hrdata[1]`` then stood in reverse order on the
east edge. Run 31 kept every pin that the table has fixed where it stands
and put the ``scan_out`` buffer beside it (commit ``66383a8``), and the
comparison passed.

.. code-block:: text

   Pins and outline of build/views/padauk_lora.lef
   against the table flow/release_1.3_pins.txt
   Pins      813                                       813
   Edges     west 287, east 120, north 272, south 132  west 287, east 120, north 272, south 132
   PASS pins and outline equal

In both runs the swap stage found no path below the 16 ps margin after
the tree's repair, so the layouts hold no SLVT cell. The flow's figures
are compared below with run 29 (ps, utilization as the own check counts
it).

=============================  ==============  ==============  ==============
Figure                         Run 29          Run 30          Run 31
=============================  ==============  ==============  ==============
Pins differing from 1.3        249             21              0
Tree: setup, hold SS, FF       20.0, 14.0,     23.4, 25.8,     24.1, 31.9,
                               3.7             11.4            11.9
Global route: same             16.3, 13.9,     27.0, 30.0,     23.6, 32.1,
                               -6.2            8.6             12.0
Routed, after the repair       4.6, 25.0,      8.7, 32.5,      12.1, 34.0,
                               12.1            12.1            11.9
Cells added by that repair     24              20              52
Utilization, tree and final    n/a, 52.78%     52.41%, 52.68%  52.38%, 52.61%
=============================  ==============  ==============  ==============

The pins that release 1.3 placed for its own cell placement serve this
one as well, and setup improved by 7.5 ps at the routed block. Run 31's
routed DEF has MD5 ``604d240f8148cb1ecc992a2b3154d7ca``, and the layout
of run 32, made again from the committed sources, gave the same file.
