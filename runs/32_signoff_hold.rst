.. ======================================================================
.. 32_signoff_hold.rst
.. First sign-off at both grades, and its hold miss
.. ======================================================================

==================================================
Run 32: first sign-off at both grades, hold miss
==================================================

``make signoff SIGNOFF_FLAGS=--record`` was run in the working checkout
at commit ``66383a8``. It built the layout again from the committed
sources (routed DEF MD5 ``604d240f8148cb1ecc992a2b3154d7ca``, as run 31),
ran both grades' configurations side by side on seven threads each, and
then the project's checks. Both configurations failed one item, the hold
goal, and passed the other 28 checks.

.. code-block:: text

   FAIL  goals        4 of 5 items passed, 0 s
           fail hold_slack_ns: 0.009086 (at least 0.01)
   PASS  faults       10 of 10 items passed, 89 s
   SIGNOFF FAIL padauk_lora_1300 (not signed off): 28 passed; failed: goals

The ends below 12 ps at FF were 36, and 23 of them were activation input
ports (``act_tdata[124]`` at +9.1 ps, ``act_tuser`` at +10.2 ps). The
routed-block repair had read them at 11.9 ps or better, because its
session loads both corners and the port delays then count from one
reference register for both, where sign-off times each corner alone.
Every project check passed: floorplan 20 of 20, scan shift 0 faults in 12
chains, the four-state reset 0 faults in 1,241 checks, utilization
52.61%, SLVT 0%, the LEF's pins and outline equal to release 1.3's, and
every stage within 39.9 ps of stage 4 (+49.3 ps at 1.3 GHz).

Two repairs were tried on a copy of the routed database, each followed
by the final stage and sign-off's timing group at both grades.

=================================================  =======================  ====================
Routed-block repair                                Hold at FF (sign-off)    Setup at SS, 1.3 GHz
=================================================  =======================  ====================
Hold margin 12 ps (run 32)                         +9.1 ps, act_tdata[124]  +8.6 ps, base_valid
Margin 15 ps, base_valid's cone kept out           +3.1 ps, base_valid      +37.6 ps, base_data
=================================================  =======================  ====================

Keeping ``base_valid``'s cone out of the repair gave its setup back, but
its hold at FF then fell to +3.1 ps, so the two hold buffers that run 31
put there are needed, and the flow read that group's hold within 0.3 ps
of sign-off. The margin alone is therefore raised to 15 ps for the
routed-block repair (373 hold buffers in the trial), and the cone is
repaired as before. Run 33 signs that layout off.
