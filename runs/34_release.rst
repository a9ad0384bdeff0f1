.. ======================================================================
.. 34_release.rst
.. Release 1.4 from a clean checkout
.. ======================================================================

==================================
Run 34: release 1.4
==================================

``make release`` was run in a clean clone of commit ``8fec3af``, with
``build/`` linked to an empty folder. It synthesized the RTL with the
1.3 GHz constraints, built the layout to GDS (routed DEF MD5
``9621d43501f86512b57385734854fd11``, the file of run 33) and its views,
ran both grades' configurations side by side with the release bars, and
then the project's checks. Both configurations gave ``SIGNOFF PASS`` with
nothing open, and every project check passed.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  goals        5 of 5 items passed
   PASS  faults       10 of 10 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS padauk_lora_1300: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS  slack        36 of 36 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  goals        5 of 5 items passed
   PASS  faults       1 of 1 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS padauk_lora: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   scan_shift: 0 faults
   reset_check: 0 faults in 1241 checks
   utilization: PASS 52.67% is within 52 +/- 1%
   PASS pins and outline equal
   PASS every stage within 65 ps of stage 4 (49.3 ps)
   PASS every stage within 65 ps of stage 4 (113.4 ps)
   Window  -23.3 ps to +10.3 ps at SS, -14.5 ps to +6.4 ps at FF
   Window  -23.3 ps to +33.4 ps at SS, -14.5 ps to +20.8 ps at FF

The figures equal run 33's, which ``runs/signoff.csv`` holds, so the
record check passed at both grades. ``make handoff HANDOFF_RUN=34`` then
wrote the views in the same clone and read them back.

.. code-block:: text

   PASS  latency    slow clk: 270.1 ps, the notes give 270.1 ps
   PASS  latency    fast clk: 168.3 ps, the notes give 168.3 ps
   PASS every view read back as the notes and settings give it
   PASS pins and outline equal

CI (``.ci/run`` in a clean clone of the same commit with an empty
``HOME``) passed in 13 minutes beside the release run.
