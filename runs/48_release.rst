.. ======================================================================
.. 48_release.rst
.. Release 1.5 from a clean checkout, every project check passed
.. ======================================================================

=================================================
Run 48: release 1.5, every project check passed
=================================================

``make release`` was run in a clean clone of commit ``e9e8618`` with an
empty build folder, 75 min 26 s in all. It rebuilt the layout of runs 44
and 46 (routed DEF MD5 ``45f964f619be6d8ca7b3b266f00de5c2``), its views and
both grades' constraints, ran both configurations side by side with the
release bars and the flow's power reports beside them, and then the
project's checks. The command ended with exit 0.

.. code-block:: text

   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       14 of 14 items passed, 57 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS padauk_lora_1300: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       1 of 1 items passed, 17 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS padauk_lora: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The proof of the RTL against release 1.4, which left run 46 with an error,
now runs unit by unit (run 47) and passed in the release run:

.. code-block:: text

   proof  exit  seconds
   partial_control_4 0 130
   partial_control_2 0 195
   top 0 244
   PASS: RTL equal to 8fec3af

The other project checks passed as in run 46: the floorplan (20 of 20),
scan shift (12 chains, 11,882 flops, 0 faults), the four-state reset,
utilization 52.28%, SLVT 0 cells, the LEF's pins and outline equal to
release 1.4's, 91 gate enables with the two allowed, 653 clock nets with
the rule and no signal wire closer than it, every stage within 65 ps of
stage 5 at both grades (+38.3 ps and +102.4 ps), and the power breakdowns
at both grades (80.69 mW and 74.48 mW, the sums of the classes equal to
the command's figures). The flow's power reports gave 57.92 mW of
instances after the tree and 57.65 mW on the routed block. The engine
windows read from the two sign-off runs:

.. code-block:: text

   1.3 GHz  Window  -23.2 ps to +15.7 ps at SS, -14.2 ps to +9.6 ps at FF
   1.2 GHz  Window  -23.2 ps to +38.8 ps at SS, -14.2 ps to +23.6 ps at FF

Every figure of the command equals run 46's, as the layout is the same:
power 80.69 mW at 1.3 GHz and 74.48 mW at 1.2 GHz (release 1.4: 97.06 mW
and 89.60 mW), leakage 0.922 mW, setup +15.7 ps and +38.8 ps at SS, hold
+12.1 ps at FF, synthesis 52,393 cells, 62,146 placed cells of 9,564 um2.
Run 46's table of figures beside release 1.4 holds for this run. The two
control mutants that survived are release 1.4's known two (base
pipeline's reset synchroniser, a weight bank's read valid).
