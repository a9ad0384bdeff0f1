.. ======================================================================
.. 27_release_12_check.rst
.. Release 1.2 signed off at release 1.3's commit
.. ======================================================================

================================================
Run 27: release 1.2 at release 1.3's commit
================================================

``make release-1.2`` was run in a clean checkout of commit ``41b7dee``,
release 1.3's, with a build folder of its own, beside run 26 and with six
sign-off threads. It rebuilt release 1.2's routed DEF with the MD5
``57c5919cc17c9f228f66159e4cffe636`` of runs 20, 22 and 23, and the
command gave ``SIGNOFF PASS`` with the release bars on release 1.2's own
configuration. Every project check passed.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 322 s
   PASS  bench        16 of 16 items passed, 994 s
   PASS  slack        36 of 36 items passed, 1049 s
   PASS  drc          3 of 3 items passed, 2992 s
   PASS  mutants      2 of 2 items passed, 3113 s
   PASS  faults       9 of 9 items passed, 88 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS padauk_lora: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The project's checks gave the same figures as runs 22 and 23: the
floorplan 20 of 20 with no spare in use, scan shift 0 faults, the
four-state reset check 0 faults in 1,241 checks, utilization 52.98% and
the engine clock window -23.9 to +38.8 ps at SS.
