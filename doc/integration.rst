.. ======================================================================
.. integration.rst
.. Padauk-LoRA chip integration notes
.. ======================================================================

=================================
Padauk-LoRA integration notes
=================================

1 Block
=======

``padauk_lora`` is a flat hard block with a fixed outline. The die is
311.04 x 155.52 um and the core 302.40 x 151.20 um, inset by 4.32 um at
the west and east edges and by 2.16 um at the north and south edges. The
die carries 32 instances, one beside each matrix engine, and every
instance is the same. An instance is placed R0 or MY so that its base and
result edge (west in the block's own frame) faces its engine. It is never
rotated, because the layer directions of its pins and grid would no longer
match the top level.

Release 1.0 passed the whole sign-off in run 14 (commit ``ea39f09``) and
release 1.1 in runs 17 and 18 (commit ``5916162``). Each measured figure
below names the run that measured it.

2 Hand-off views
================

``make handoff-1.0`` writes the views of release 1.0 to
``build/views``, and ``make handoff`` those of release 1.1 (section 2.1)
to ``build/eco/views``, each together with ``MANIFEST.txt``, which lists each file with its
checksum and the commit and run that built it. The top level should take
only views that a manifest lists, and check their checksums. The files are
listed below.

==========================  ==================================================
File                        Contents
==========================  ==================================================
``padauk_lora.gds``         Layout with the SRAM macros merged in
``padauk_lora.lef``         Outline, signal pins on M4 and M5, supply pins on
                            M9, obstructions over the whole outline on M1 to
                            M9
``padauk_lora_slow.lib``    Timing model at SS
``padauk_lora_fast.lib``    Timing model at FF
``padauk_lora.v``           Signed-off gate-level netlist
``padauk_lora_slow.spef``   Parasitics for the SS corner
``padauk_lora_fast.spef``   Parasitics for the FF corner (the same extraction,
                            because the kit's rules hold one RC corner)
``padauk_lora_func.sdc``    Constraints of the ``func`` mode
``padauk_lora_shift.sdc``   Constraints of the ``shift`` mode
``stage_slack.rpt``         Worst setup slack of each column stage, 2 to 12
``MANIFEST.txt``            File, checksum, commit and run of each view
==========================  ==================================================

Timing arcs that pass through an SRAM rest on typical-only macro views
derated by 10%, and are estimates.

2.1 Release 1.1
---------------

Release 1.1 adds REQUANT_SATURATED in ERRORS[31:24] (interface, section
5.2) as an ECO on the routed block of release 1.0, and ``make handoff``
writes its views to ``build/eco/views``. The pins, the LEF, the outline
and the supply are those of 1.0: the LEF of 1.1 is byte for byte that of
1.0, which ``make handoff`` confirms. The ports and every other register
and behaviour are unchanged. The views that the top level must take again
are listed below.

==========================  ==================================================
File                        Why it changed
==========================  ==================================================
``padauk_lora.v``           189 cells added and 18 removed by the ECO (run 17)
``padauk_lora_slow.lib``,   Arcs of the changed netlist, and the mean clock
``padauk_lora_fast.lib``    arrival moved by 0.1 ps
``padauk_lora_slow.spef``,  Extracted again after 360 nets were routed again
``padauk_lora_fast.spef``
``padauk_lora_func.sdc``,   The reference register of the port delays is the
``padauk_lora_shift.sdc``   one nearest the new mean arrival
``padauk_lora.gds``         The new cells and wires
==========================  ==================================================

The clock figures of section 5.2 hold for 1.1 within 0.1 ps. On the
layout of run 17 the ``clk`` mean is 291.9 ps at SS and 180.8 ps at FF, the
port registers lie within -8.7 to +8.9 ps of it at SS and -6.1 to
+10.9 ps at FF, and the views give the same insertion delay as those of
1.0, 285.2 ps at SS and 187.9 ps at FF. The seventeen new registers are
clocked from ungated leaves of the existing tree, within 7.2 ps of the
mean.

3 Pins
======

Signal pins lie on M4 at the west and east edges and on M5 at the north
and south edges. Each edge serves one group of interfaces, and the layout
flow keeps each group within a range of its edge that faces the logic it
serves. The west range starts above the partial store in the south-west
corner, the two north ranges are the channels between the weight bank
pairs, and the south range lies below the two activation banks. The ranges
and the span that the pins take in the routed design of run 14 are given
below, in um from the south-west corner of the die.

======  ====================================  =====  =====  ==================  ==================
Edge    Ports                                 Pins   Layer  Range               Span (run 14)
======  ====================================  =====  =====  ==================  ==================
West    ``base_*``, ``res_*``, ``clk``,       287    M4     y 25.92 to 155.52   y 25.93 to 53.29,
        ``rst_n``                                                               ``clk`` at 146.70
North   ``wt_tdata[127:0]``, ``wt_tvalid``,   131    M5     x 79.91 to 95.47    x 82.96 to 95.44
        ``wt_tready``, ``wt_tlast``
North   ``wt_tdata[255:128]``, ``wt_req_*``   141    M5     x 231.54 to 247.10  x 231.56 to 245.00
South   ``act_*``                             132    M5     x 141.70 to 185.20  x 160.04 to 185.20
East    ``ahb_*``, ``hclk``, ``hresetn``,     120    M4     whole edge          y 0.78 to 153.23
        ``scan_*``
======  ====================================  =====  =====  ==================  ==================

A new build may move pins within their ranges, so pin positions must be
taken from the LEF of the build in use. The supply pins are described in
section 6.1.

4 Ports
=======

The ports, registers and transfer rules are specified in the Padauk-LoRA
interface. The points below concern the top level.

4.1 Base outputs and results
----------------------------

A result beat is sampled by the engine exactly 13 ``clk`` cycles after the
edge that accepted its base beat (14 with ``COLUMNS = 2``), as the
Padauk-LoRA interface defines. ``res_valid`` has no ready, so the engine
must reserve its write-back slot at that latency and take every result
beat. ``base_ready`` is a register output and falls between passes, so the
engine must hold each base beat until it is accepted.

4.2 Resets
----------

The weight stream source, the activation source and the engine's base
output source must be reset with ``rst_n``. After the compute reset they
start again with the answer to a new tile request, a new descriptor and a
new segment's base beats. Transfers in flight at the reset are dropped.
``rst_n`` may be asserted and released asynchronously, and the block
synchronizes it. After release the compute-side ready and valid outputs
stay low until a configuration transfer from the fabric domain has
arrived, which waits for ``hresetn`` to be released too. Sources must
therefore wait on the ready outputs and never on a fixed delay.

4.3 AHB-Lite
------------

The slave runs on the 400 MHz fabric clock ``hclk``, which is
asynchronous to ``clk``. ``hresetn`` must be released synchronously to
``hclk``, and it is timed as an AHB-Lite input. A transfer in the first
``hclk`` cycle after its release is taken. A fabric reset alone leaves
compute traffic running.

5 Timing
========

5.1 Port budgets
----------------

Port budgets are counted from the mean arrival of the block's clock at its
port registers, not from its clock pin. Every input is driven by a
``BUFx4_ASAP7_75t_L`` and every output drives 5 fF. The time left outside
the block in each mode is listed below, the same for input and output
delay, with minimum delays of zero. Both clocks run at 10 ns in ``shift``.

=====================================  =====  ==========  ==========
Ports                                  Clock  ``func``    ``shift``
=====================================  =====  ==========  ==========
``base_*``, ``res_*``                  clk    540 ps      540 ps
``wt_*``                               clk    375 ps      375 ps
``act_*``                              clk    333 ps      333 ps
``ahb_*``, ``hresetn``                 hclk   1.25 ns     1.25 ns
``scan_in[10:0]``, ``scan_out[10:0]``  clk    333 ps      4.0 ns
``scan_in[11]``, ``scan_out[11]``      hclk   1.25 ns     4.0 ns
=====================================  =====  ==========  ==========

The base and result ports are the tightest, with 540 ps of the 833 ps
period spent outside the west edge. In ``shift`` the scan ports are timed
against a 10 ns tester cycle with 4.0 ns outside, and the functional ports
keep their functional budgets. In ``func`` the scan ports still reach the
scan inputs of the flops and are timed, so the top level's scan wiring
must meet the ``func`` budgets like a functional port.

``base_valid`` is the one base input that reaches logic rather than a
port register, because the pass beat counter must see it in the cycle in
which it arrives. It keeps 26.4 ps at SS against its budget (run 14), and
it loses whatever the engine's launching clock arrives later than the
block's mean port-register arrival. The top level must keep the engine's
clock within that lateness of each instance's port registers.

``scan_en`` is held at 0 in ``func`` and at 1 in ``shift`` by case
analysis, so it has no budget and must be settled before the clocks of
either mode start. ``rst_n`` is bounded to one compute period, 833 ps, in
both modes and has no hold check, because it reaches only the first flop
of its synchronizer.

5.2 Clock arrival
-----------------

The final report of the run 14 layout gives the ``clk`` arrival, midway
between early and late, at 291.8 ps from the clock pin to the mean
register at SS and 180.8 ps at FF. The 871 port registers lie within -8.7
to +8.9 ps of that mean at SS and within -6.0 to +10.9 ps at FF. The
``hclk`` mean is 55.6 ps at SS and 33.2 ps at FF. The SRAM clock pins are
fed ahead of the mean on purpose, by about 80 ps at SS and 50 ps at FF,
and need nothing from the top level.

The Liberty views time each port from the ``clk`` pin, so their arcs
carry the insertion delay to the port registers. Read back with a rising
``clk`` of 0 ps slew, the views of run 14 give an insertion delay of
285.2 ps at SS and 187.9 ps at FF to the latest register, which
``make handoff`` checks within 5 ps. They also give the pin
that delay as clock tree path arcs. The top-level clock tree must take
the insertion delay as the latency of each instance's ``clk`` pin, so that
the mean arrival at the port registers lines up with the engine's
registers.

5.3 Flat timing of the instances
--------------------------------

Sign-off timed the block alone and judges no flat timing across the
levels. A top level that times the 32 instances flat must do the following
for each corner.

1. Read ``padauk_lora.v`` once and link the top, so that every instance
   refers to the one module.
2. After the top level's own parasitics, read the views' parasitics for
   each instance with its path, for example
   ``read_spef -corner slow -path <instance> padauk_lora_slow.spef``, and
   ``padauk_lora_fast.spef`` for the fast corner.
3. Take the exceptions of ``padauk_lora_func.sdc`` and
   ``padauk_lora_shift.sdc`` into the top level's constraints for the
   same modes: the case analysis on ``scan_en``, the 10% SRAM derates, the
   ``rst_n`` bound and the one-period bounds between ``clk`` and ``hclk``
   with their hold false paths. The block's SDC states the crossing bounds
   between whole clocks, and at the top level they must be limited to each
   instance's registers, so that they do not cover the top's own paths.
   The block's port delays are replaced by the top level's own paths.

Hold inside a block reads a few picoseconds worse when the block is timed
flat in a top than when it is timed alone (4 to 6 ps have been seen,
though no run of this block has measured it). Hold was therefore repaired
to 10 ps past the limit (``HOLD_SLACK_MARGIN``), and the worst hold of run
14 is +9.8 ps at FF. A hold failure inside an instance that is deeper than
this margin points at the clock that the top level delivers to the
``clk`` pin.

Each Liberty view is written in a session that loads its own corner alone,
from the SDC without ``set_driving_cell``. With both corners loaded, the
fast view would take the slow clock-to-output. With the driving cell in
place, every arc would carry the delay of a clock port driver that the top
level provides itself.

6 Power
=======

6.1 Supply pins
---------------

``VDD`` and ``VSS`` are each 14 vertical M9 stripes, 1.6 um wide on a
21.6 um pitch and running from y 2.15 to 153.37 um. The ``VDD`` stripes
are centred at x = 12.92 + 21.6k um and the ``VSS`` stripes at
x = 9.72 + 21.6k um (k = 0 to 13). The top level must connect to every
stripe. The block's mesh takes M8 and M9 inside the outline, and nothing of
the top level may cross the block.

6.2 IR drop
-----------

Static IR drop is limited to 2% on each rail, 14 mV at the 0.7 V nominal
supply. The limit covers the whole path from the chip's supply to the cell
rails, and the drops of the top-level grid and the block add, so the two
levels share it. Measured from the block's M9 pins, run 14 gave 1.18% on
``VDD`` and 1.11% on ``VSS``, more than the 1% that the block's grid was
designed to take. The top level must therefore hold its own drop to each
instance's M9 pins within 0.82% on ``VDD`` (5.7 mV) and 0.89% on ``VSS``
(6.2 mV), at the current of section 6.3.

The analysis adds the specification's macro powers (4.0, 2.0 and 0.8 mW)
to the power that each macro's Liberty view gives, about 3.3 mW, so the
macros draw 7.6, 5.4 and 4.2 mW in it (run 06). The block's drop therefore
errs high. No run has measured it without the added powers, so the shares
above stand.

6.3 Supply current
------------------

Run 14 measured 90.3 mW for one instance at TT under the workload. At the
TT corner's nominal supply of 0.7 V this is about 129 mA on each rail, and
about 4.1 A for the 32 instances. The figure counts the macros as the IR
analysis does (about 45 mW of the total at the run 06 figures), and it is
an estimate, because the macro powers are.
