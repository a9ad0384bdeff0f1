.. ======================================================================
.. integration.rst
.. Padauk-LoRA chip integration notes
.. ======================================================================

=================================
Padauk-LoRA integration notes
=================================

1 Block
=======

``padauk_lora`` is a flat hard block with a planned core of about 306 by
153 um. The die carries 32 instances, one beside each matrix engine, and
every instance is the same. An instance is placed R0 or MY so that its base
and result edge (west in the block's own frame) faces its engine. It is
never rotated, because the layer directions of its pins and grid would no
longer match the top level.

2 Hand-off views
================

The project's Makefile builds the views listed below from the routed
database. Each set names the run it came from in the runs table. Until
sign-off passes, the views come from the best routed database and are
marked as not signed off.

=====================  ==========================================================
View                   Contents
=====================  ==========================================================
GDS                    Layout with the SRAM macros merged in
LEF                    Outline, pins, obstructions on M1 to M7, supply pins on M9
Liberty                Timing model for each sign-off corner (SS and FF), with
                       the clock insertion delay to the port registers
Netlist                The signed-off gate-level netlist
SPEF                   Parasitics for each corner, for flat timing at the top
SDC                    Constraints for ``func`` and ``shift``
Stage-slack report     Worst setup slack of each column stage from 2 to 12
=====================  ==========================================================

Timing arcs that pass through an SRAM rest on typical-only macro views
derated by 10%, and are estimates.

3 Ports
=======

The ports, registers and transfer rules are specified in the Padauk-LoRA
interface. The edges are as follows.

=====  =========================================================
Edge   Ports
=====  =========================================================
West   ``base_*``, ``res_*``, ``clk``, ``rst_n``
North  ``wt_*`` (weight stream and tile request)
South  ``act_*``
East   ``ahb_*``, ``hclk``, ``hresetn``, ``scan_*``
=====  =========================================================

3.1 Base outputs and results
----------------------------

A result beat is sampled by the engine exactly 13 ``clk`` cycles after the
edge that accepted its base beat (14 with ``COLUMNS = 2``), as the
Padauk-LoRA interface, section 4.3, defines. ``res_valid`` has no ready, so
the engine must reserve its write-back slot at that latency and take every
result beat. ``base_ready`` is a register output and falls between passes,
so the engine must hold each base beat until it is accepted.

3.2 Resets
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

3.3 AHB-Lite
------------

The slave runs on the 400 MHz fabric clock ``hclk``, which is
asynchronous to ``clk``. ``hresetn`` must be released synchronously to
``hclk``, and it is timed as an AHB-Lite input. A transfer in the first
``hclk`` cycle after its release is taken. A fabric reset alone leaves
compute traffic running.

4 Clocks and port budgets
=========================

The port budgets are given in the Padauk-LoRA block specification, section
10.2. They are counted from the mean arrival of the block's clock at its
port registers, not from its clock pin. The tightest are ``base_*`` and
``res_*``, which leave 540 ps of the 833 ps period to the engine side. The
top-level clock tree must take the block's insertion delay from its Liberty
model as the clock pin latency, so that the mean arrival inside the block
lines up with the engine's registers. The block's port registers lie within
about 30 ps of that mean. Scan ports are timed in ``shift`` only, at 10 ns.

5 Power
=======

The block's supply pins, ``VDD`` and ``VSS``, are meshes on M9, and the top
level must connect to every one. M8 and M9 are reserved for power inside
the outline.

The 2% static IR limit on each rail applies from the chip's supply to the
cell rails, and the drop of the top-level grid adds to that of the block.
The block takes at most 1% per rail, measured from its M9 pins, so the top
level must hold its own drop to each instance's pins within the other 1%.
The block's figure is given in its sign-off report. The macros of one
instance draw about 30 mA on each rail at 0.7 V, an estimate from the macro
powers of the specification, and the top grid carries the current of all
32 instances.
