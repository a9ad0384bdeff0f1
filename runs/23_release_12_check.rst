.. ======================================================================
.. 23_release_12_check.rst
.. Release 1.2 signed off again beside release 1.3's sources
.. ======================================================================

===========================================
Run 23: release 1.2 beside 1.3's sources
===========================================

Release 1.3's sources are patches in ``eco/``, and ``make release`` now
signs off the change, so release 1.2 keeps its own targets.
``make release-1.2`` was run in a clean checkout of commit ``f321cd6``,
which holds the patched-copy targets, the change's first configuration
and the renamed 1.2 targets, with a build folder of its own and eight
threads. It rebuilt release 1.2's routed DEF with the MD5
``57c5919cc17c9f228f66159e4cffe636`` of runs 20 and 22, and the command
gave ``SIGNOFF PASS`` with the release bars. Every project check passed.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 200 s
   PASS  slack        36 of 36 items passed, 510 s
   PASS  bench        16 of 16 items passed, 628 s
   PASS  rtl          7 of 7 items passed, 1230 s
   PASS  gatesim      24 of 24 items passed, 1360 s
   PASS  drc          3 of 3 items passed, 2082 s
   PASS  mutants      2 of 2 items passed, 2148 s
   PASS  faults       9 of 9 items passed, 95 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS padauk_lora: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The project's checks gave the same figures as run 22: the floorplan 20 of
20, utilization 52.98%, every stage within 29.8 ps of stage 4 (92.9 ps)
and the engine clock window -23.9 to +38.8 ps at SS.
