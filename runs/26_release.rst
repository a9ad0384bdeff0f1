.. ======================================================================
.. 26_release.rst
.. Release 1.3 from a clean checkout
.. ======================================================================

==================================
Run 26: release 1.3
==================================

``make release`` was run in a clean checkout of commit ``41b7dee`` with a
build folder of its own, on eight threads. It built the patched copy and
its synthesis, rebuilt release 1.2's block from the sources to GDS (routed
DEF MD5 ``57c5919cc17c9f228f66159e4cffe636``), made the change on it
(routed DEF MD5 ``dd180ec1d84fe364bde02751285e1d9a``, as in run 25), ran
the change's whole sign-off with the release bars and then every project
check on the changed layout, in 54 minutes beside run 27. The command gave
``SIGNOFF PASS`` with nothing open, and every project check passed.

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       16 of 16 items passed, 248 s
   PASS  bench        16 of 16 items passed, 286 s
   PASS  slack        36 of 36 items passed, 531 s
   PASS  equiv        6 of 6 items passed, 618 s
   PASS  rtl          7 of 7 items passed, 1428 s
   PASS  gatesim      24 of 24 items passed, 1715 s
   PASS  drc          3 of 3 items passed, 2451 s
   PASS  mutants      2 of 2 items passed, 2546 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       9 of 9 items passed, 46 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS padauk_lora_eco: 31 passed; not applicable: antenna, rebuilt, levels

``record`` found every figure equal to run 25's rows. The project's checks
gave the floorplan 19 of 19 with 26 spares in use, scan shift 0 faults,
the four-state reset check 0 faults in 1,241 checks, utilization 52.98%,
SLVT share 0%, every stage within 29.8 ps of stage 4 (92.9 ps), and the
engine clock window -23.6 to +36.4 ps at SS (-14.6 to +22.6 ps at FF).

``make handoff HANDOFF_RUN=26`` then wrote both releases' views and read
them back. Release 1.3's netlist and Liberty models equal those of run
24. Its LEF and SDC, written again, hold release 1.2's lines, so 1.2's
files stand in the set, and the readback gave the insertion delay of
293.3 ps at SS and 187.6 ps at FF.

The figures beside release 1.2's are those of run 25.

==============================  =========================  ==========================
Figure                          Release 1.2 (run 22)       Release 1.3 (run 26)
==============================  =========================  ==========================
Verdict                         SIGNOFF PASS, 30 passed    SIGNOFF PASS, 31 passed
Setup, hold FF, hold SS         +38.8, +11.0, +35.8 ps     +36.4, +11.0, +35.2 ps
Cells added, removed, moved     n/a                        0, 0, 0, 0
and resized
Nets rerouted, held layers      n/a                        56, V4 and M5 to M9
IR drop, power                  1.57%, 91.45 mW            1.55%, 90.92 mW
Faults caught                   9 of 9                     9 of 9
Routed DEF MD5                  ``57c5919c...``            ``dd180ec1...``
==============================  =========================  ==========================

The first start of this run, at commit ``cf7f59b``, stopped at once: the
change's configuration reads the patched copy's ``design.json`` and its
synthesis, which ``make signoff`` had not built, because the working build
held them already. Commit ``41b7dee`` builds both first.
