.. ======================================================================
.. 24_eco_trial.rst
.. Trial of release 1.3's metal-only change
.. ======================================================================

======================================
Run 24: trial of the metal-only change
======================================

The change of release 1.3 (specification, section 14.1) was first made in
the working build on a copy of release 1.2's final database, at commits
``f321cd6`` to ``cbad47f``. The edits took 26 spare cells from six
clusters, created 25 nets and moved two pins, and the ECO stage found no
cell added, removed, moved or resized. The 56 nets whose pins changed
were routed in a session of their own with the 69,663 other routed nets
held, in about 20 s.

.. code-block:: text

   Cells added, removed, moved, resized   0 0 0 0
   Cells reconnected 28 (26 spare cells, 2 others)
   Nets              70022 before, 70047 after (25 new)
   Nets to route     56
   Routing layers    M2 to M4
   Router markers    0
   Held nets changed 0
   Result            ROUTED

The trial found three faults, each mended before the sign-off run.

* ``equiv`` failed on ``registers.snapshot_data[16]``, because the
  patched RTL held BUSY true while the spare flop holds its complement
  behind the AOI22, and the check paired no register with the flop. The
  RTL patch now holds the complement (``busy_hold_n``), and ``equiv``
  passed 6 of 6.
* The routing step stopped on ``spare_25_high``, the tie net of a cluster
  both of whose NOR2 were taken, which keeps only its driver and needs no
  wire. A listed net of one pin is now accepted without wire.
* With the router's top layer at M3 the ``frozen`` check failed on V3 and
  M4 with 7 changes, because seven of the nets routed again had M4 wire
  in release 1.2. Two ways of keeping those nets' old wire and adding
  only branches failed (specification, section 14.1), so the top layer is
  M4 and the held layers are V4 and M5 to M9.

The top layer was tried at M6, M5, M4 and M3, each with no router marker.
The BUSY term's setup slack at SS through its two repeaters is given
below (``reports/6_eco_nets.rpt``).

=========  ======================  ===============  ==================
Top layer  Repeated hops (um)      Term setup (ps)  Held layers
=========  ======================  ===============  ==================
M6         54, 59                  165.2            V6, M7 to M9
M5         97, 99                  116.4            V5, M6 to M9
M4         101, 100                122.3            V4, M5 to M9
M3         97, 102                 129.8            V4, M5 to M9 (V3, M4 change)
=========  ======================  ===============  ==================

These sign-off checks of the change's configuration passed on the M4
layout with eight threads: structure, crossings (10 of 10, the BUSY flop
listed with the snapshot holding registers), equiv (6 of 6), rtl (7 of
7, with the same 9 compare points on random cycles as release 1.2) and
frozen (16 of 16). The figures were 0 cells added, removed, moved and
resized and 56 nets rerouted, which set the bound on ``nets_rerouted``.
The flow's final report read setup +35.5 ps and hold +34.5 ps at SS and
+12.1 ps at FF, as release 1.2's, and every new path had more slack
(worst setup +94.0 ps, worst hold +38.2 ps). The worst routed net reads
195 ps of slew and 34.8 fF at SS. ``make handoff`` wrote both releases'
views. The LEF and SDC written again from the changed layout hold release
1.2's lines, the LEF in another order and the SDC with its port delays
referred to ``base.entries[11].data[104]`` instead of ``data[100]``, on
the same clock leaf net, so release 1.2's files stand in the hand-off.
The readback gave an insertion delay of 293.3 ps at SS and 187.6 ps at
FF, as for release 1.2. The comparison was seen to fail on a LEF with one
line added.

The trial's layout is compared below with release 1.2's, from the flow's
final report and the ECO stage's reports.

=================================  ====================  ====================
Figure                             Release 1.2 (run 20)  Release 1.3 (run 24)
=================================  ====================  ====================
Setup SS, hold SS, hold FF (flow)  +35.5, +34.5, +12.1   +35.5, +34.5, +12.1
                                   ps                    ps
Placed cells                       65,815                65,815
Spare cells in use                 0                     26
Nets                               70,022                70,047
Nets routed by the change          n/a                   56
Layers with a change               n/a                   M1 to M4, V1 to V3
Routed DEF MD5                     ``57c5919c...``       ``dd180ec1...``
=================================  ====================  ====================

The held clock nets lose their non-default rule in the routing session,
because they become special wiring. A comparison of the new wire with the
clock nets that carry the rule (``CTS_NDR_0``, twice the default spacing)
found three M4 pieces, of ``_2376_``, ``_2377_`` and ``net4161``, that pass
the ``hclk`` root net ``clknet_0_hclk`` at 24 nm, the default spacing, where
the rule asks 48 nm. A retry with blockages widened by the extra spacing
around every held wire of the rule made the router report 648 markers,
all against 141 nets of release 1.2 that already lie that close to such
wires, so the flow's own routing does not hold the rule throughout either.
Sign-off does not judge it, and the three pieces are listed in the README
rather than mended.

The bench, coverage, mutants, gate-level runs and the layout checks were
left to run 25, because the testbench patch was not ready.
