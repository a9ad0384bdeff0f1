.. ======================================================================
.. 18_release.rst
.. Release 1.1 from a clean checkout
.. ======================================================================

==================================
Run 18: release 1.1
==================================

``make release`` was run in a clean checkout of commit ``5916162`` with a
build folder of its own. It rebuilt release 1.0 from the sources to GDS,
then the patched copy, its synthesis and the ECO, ran the whole sign-off
of the ECO configuration with the release bars (``--release``) and then
every project check on the ECO layout, in 50 minutes on eight threads. The
command gave ``SIGNOFF PASS`` with nothing open, and every project check
passed.

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 335 s
   PASS  frozen       7 of 7 items passed, 376 s
   PASS  slack        36 of 36 items passed, 504 s
   PASS  drc          3 of 3 items passed, 2333 s
   PASS  mutants      2 of 2 items passed, 2371 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       7 of 7 items passed, 35 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS padauk_lora_eco: 31 passed; not applicable: antenna, rebuilt, levels

Release 1.0's routed DEF was rebuilt with the MD5
``c68fbaa5b1871701121d6989aab573ed`` of runs 14, 15 and 17, and the ECO's
routed DEF equals that of run 17 (MD5
``533a1d0ebc0ca8be6e0d167cf8a0dd4e``). The checkout stood beside the
project's locked limits, so ``lock`` compared them, and ``record`` found
all 17 figures within 2% of the rows that run 17 wrote. The project's
checks gave the floorplan and scan settings 13 of 13 with the placement
utilization item skipped, scan shift 0 faults over 12 chains, the
four-state reset check on the patched RTL 0 faults in 1,241 checks,
utilization 52.60%, SLVT share 0%, every stage within 21.1 ps of stage 4
(88.7 ps), and the frozen exceptions equal to the ECO's edits.

The README's commands were then run in the same checkout.

* ``make handoff HANDOFF_RUN=18`` wrote release 1.1's views and
  ``MANIFEST.txt`` to ``build/eco/views`` in 74 s, read them back, and
  printed ``handoff: the LEF equals release 1.0's``. The LEF, Liberty,
  netlist, SPEF and SDC have the same SHA-256 as those of the run 17
  layout. The readback gave the insertion delay of 1.0, 285.2 ps at SS and
  187.9 ps at FF, and every other line passed as in run 15.
* ``make eco-picture`` drew the layout picture in 22 s. It differs from
  the committed picture in its PNG header bytes only.
* ``make eco-test`` damaged a copy of 1.0's routed block and repaired it
  in 46 s, as in run 15: setup -81.0 to +24.9 ps, hold at FF -18.4 to
  +10.2 ps, nothing open and no router marker.
* ``make signoff-1.0`` then signed off release 1.0 on its own layout in
  the same checkout, in 39 minutes. It gave ``SIGNOFF PASS padauk_lora: 30
  passed`` with goals 4 of 4, faults 6 of 6 and record 17 of 17 against
  run 14's rows, and every project check passed on 1.0's layout (floorplan
  14 of 14, utilization 52.56%, stages within 23.3 ps).

CI (``.ci/run`` with an empty HOME in a fresh clone) passed at the same
commit in 18 minutes, while the release run shared the machine. Its new
stage gave ``design`` 14 of 14 and ``bench`` 16 of 16 on the patched copy.

The DRC deck ran on the command's sample of 103 of the 512 windows. The
GDS and SPEF of the views were checksummed, not read back.
