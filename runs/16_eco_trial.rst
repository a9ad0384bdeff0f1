.. ======================================================================
.. 16_eco_trial.rst
.. First functional ECO of release 1.1 on a copy
.. ======================================================================

==================================
Run 16: trial ECO of release 1.1
==================================

The ECO of release 1.1 (specification, section 14) was first run in the
working build, on a copy of the final database of run 14, at commits
``363486e`` to ``2e7e796``. The resynthesized patched RTL gave 56,013
cells against 55,922 for 1.0, with the same register names and 17 new
registers. The cone file held 171 cells for the 17 new and 8 changed
registers. The ECO stage itself took about a minute, and the final stage
with the GDS another.

The first pass of the edits showed setup at -86.4 ps on the estimated
wires of the new nets, on the flag's path from the requantizer at the west
edge to the count in the south-east corner. The design repair put one
buffer on it, and the stage ended with nothing open.

.. code-block:: text

   setup SS WNS (ps)                          25.7         25.7
   hold FF WNS (ps)                           10.2         10.2
   Cells added       189 (other 188, load_slew 1)
   Cells removed     18
   Cells resized     0 (0 of them moved in legalization)
   Cells moved       0 by the repair, 0 in legalization (64576 unchanged cells locked)
   Nets re-routed    322 of 69466 (322 touched, 0 left without wires by the edits)
   Other nets moved  36 (wires that the router moved to make way)
   Router markers    0

The trial found four faults, each mended before run 17. Three of them are
in the review table (DR-20, DR-24 and DR-25).

* ``frozen`` failed with 18 placement changes (the swept gates) and 17
  clock-tree changes (the new registers), because the table had no
  exceptions yet. With the list written by ``scripts/eco_frozen.py`` it
  passed 7 of 7. ``eco-frozen-check`` was seen to fail on a copy of the
  configuration with one swept name changed.
* The first splice put all 17 new registers into chain 0, 1,082 flops
  against 1,065, and the floorplan check failed the chains' balance. With
  at most eight to a chain the chains hold 1,065 to 1,073 flops.
* The floorplan check's DEF reader took the points of a routed DEF's
  wires for connections and stopped with an error. It now reads the
  connections ahead of the first option, and on a routed layout it leaves
  the placed utilization to ``make utilization``.
* ``parasitics`` failed on two nets, both on the copy of an inverter from
  ``columns[1].adder``, whose new name kept the brackets of the array
  index. The copies now take plain names.

These sign-off checks of the ECO configuration passed on the trial layout
with eight threads: lock, size, structure, placement, grid, design, equiv
(6 of 6, compared with ``scan_en`` at 0), crossings, frozen, macros,
electrical, slack (36 of 36), corners and lvs. The signoff figures gave
189 cells added, 18 removed, none resized or moved and 360 nets rerouted,
which set the bound on ``nets_rerouted`` (specification, section 14.4).
The run was stopped before drc, ir and power, once the parasitics fault
was found, and those checks were left to run 17. The project's checks on
the trial layout all passed: floorplan 13 of 13 with the utilization item
skipped, utilization 52.60%, SLVT share 0%, scan shift 0 faults over 12
chains, the four-state reset check on the patched RTL 0 faults in 1,241
checks, and every stage within 21.1 ps of stage 4 (88.7 ps).

The testbench patch passed 16 of 16 bench items on the patched RTL, with
coverage of 99.8% of lines and 99.5% of branches and 30 of 30 and 19 of 20
mutants caught. The only survivor is the known one at
``base_pipeline.sv`` line 95. Run on the RTL of 1.0, the new checks failed
in the arith, compute_reset, fabric_reset and ahb runs (for example
``ERRORS: read 0x01c gave 0x00000000, expected 0x12000000``), and so did
the random, tokens and dr4 runs through the extended ERRORS check. Three
hand mutants of the new logic (``>=`` for ``>`` in the rounded-magnitude
test, the 255 limit taken out, NaN counted) were each caught.
