.. ======================================================================
.. 49_power_grid_share.rst
.. Grid attempts against the block's 1% IR share
.. ======================================================================

=========================================
Run 49: power grid against the 1% share
=========================================

Release 1.5 measured 1.50% (10.5 mV) of static drop on ``VDD`` at
1.3 GHz and 1.38% on ``VSS`` (run 46), against the block's design share
of 1% per rail. The worst point lies in the top cell row at x = 193 um,
left of a weight bank. Its current comes down from the last M8 strap at
y = 140 um through M7 and the last M6 strap at y = 149.84 um, and the
top rows of the block are the furthest from M8 everywhere. Most of the
block reads 3 to 5 mV.

Each grid below was first tried on release 1.5's routed block: the grid
was rebuilt and the flow's drop analysis run with the activity of the
workload simulated on that netlist (``make power-route``). These trial
figures count no macro power, so they read lower than sign-off, and only
their ratio to the unchanged grid is used. The unchanged grid read
0.77% there and 1.50% at sign-off.

==================================================  ===========  ===========
Grid (strap pitch in um)                            Trial VDD    Trial VSS
==================================================  ===========  ===========
Release 1.5: M5 5.4, M7 10.8, M8 21.6, M9 21.6      0.77%        0.76%
M5 2.7, M7 5.4, M8 10.8 (attempt 1)                 0.32%        0.30%
M5 2.7, M8 5.4 (attempt 2)                          0.34%        0.30%
M8 5.4 (attempt 3)                                  0.67%        0.68%
==================================================  ===========  ===========

The drop lies mostly in the M2 rails and via stacks between M5 straps,
so the M5 pitch matters most. M5 has room for the straps (14% of its
tracks used at global route), M7 less so, and M6 is the busiest signal
layer (30%), so M6 was left alone.

Attempts 1 and 2 were laid out in full with the mended RTL. Both halved
the flow's own drop report (2.19% and 2.30% on release 1.5, 1.15% and
1.14% for attempt 1, 1.15% and 1.05% for attempt 2). The denser M5 and
M7 straps change the routing capacity that placement reads, so the
placement and the tree moved, and the ``base_valid`` cone lost its hold
window. That cone runs from a port with a minimum input delay of 0 and
499 ps at SS into the beat counter and the pass and ready registers,
and its long and short paths share all but their last one or two cells.

================================  ==============  ==============
Figure                            Attempt 1       Attempt 2
================================  ==============  ==============
Tree depth, ``clk`` insertion SS  10 levels,      9 levels,
                                  341 to 360 ps   305 to 321 ps
Setup at SS                       +0.7 ps (flow)  +13.5 ps (sign-off)
Hold at FF                        -6.1 ps (flow)  +6.4 ps (sign-off)
Ends short of the 10 ps goal      beat counter    ``beat_count[1]``,
                                  bits 0 to 7     ``beat_count[4]``
================================  ==============  ==============

On attempt 1 the repair put 12 ps hold buffers at the beat counter's
ends, which then missed setup, and left its hold at -7.4 ps. On attempt
2 sign-off read +6.4 ps of hold at FF against the 10 ps goal. Scratch
edits on copies of the routed block, which put the hold delay on pins
of the short paths that the long paths do not pass, took attempt 2's
cone to +12.1 ps of hold but its setup to +0.1 ps, and to +7.6 ps of
hold where setup was kept. None of them is in the flow.

Attempt 3 changes M8 alone, which carries no signal. The placement
still moved against the mended RTL on release 1.5's grid (+3.8 ps setup
and +11.1 ps hold at the flow's report there, +6.4 ps and +11.0 ps
here), but the cone kept its window, and this layout went to sign-off
(run 50) with the drop above the share. The same grid with its M8
straps 1.5 um into the core, so that the ``VDD`` pins keep release
1.5's length, gave another placement whose cone read +3.5 ps of hold at
FF in the flow's report, and was not signed off.
