.. ======================================================================
.. 39_eco_extraction.rst
.. Routed-block repair on sign-off's kind of extraction
.. ======================================================================

=======================================================
Runs 38 and 39: the routed-block repair's extraction
=======================================================

Release 1.4's sign-off read activation-port hold at FF up to 2.8 ps worse
than the routed-block repair's session (run 32), so that repair aimed at
15 ps. Three sessions on release 1.4's routed DEF found the cause, each
at FF with the 1.3 GHz constraints.

=================================================  ===================  =========================
Session                                            Worst activation     Port
                                                   hold at FF
=================================================  ===================  =========================
Layout tool's SPEF, FF alone                       +13.9 ps             ``act_tdata[72]``
Layout tool's SPEF, SS and FF loaded               +14.7 ps             ``act_tdata[72]``
OpenROAD extraction with the kit's via             +12.55 ps            ``act_tdata[20]``
resistances, FF alone
Sign-off (run 34)                                  +12.6 ps             ``act_tdata[20]``
=================================================  ===================  =========================

The two-corner session reads 0.8 ps better here and 0.3 ps better on run
36's layout. The larger part is the extraction: the technology LEF gives
the cut layers no resistance, and sign-off extracts with the kit's via
resistances (17.2 ohm a cut on V1 to V3, 11.8 on V4 and V5, 8.2 on V6
and V7, 6.3 above). An extraction in OpenROAD with those values gave
sign-off's figure and end.

Run 38 gave the cut layers those resistances in the layout's database
(``flow/layer_rc.tcl``). The routed-block repair's figures before its
edits were those of run 37 to the tenth of a ps, so the layout tool's own
extraction does not read them, and the change was taken out.

Run 39 writes the routed block as DEF in the repair stage and extracts it
in OpenROAD with the kit's via resistances (``flow/extract.tcl``, 70 s),
before and after the repair. The repair aims at 12 ps: the 10 ps goal,
0.3 ps for the two-corner session and the rest for the re-routed nets,
which it times on their global routes.

======================================  ===================  ===================
Routed-block repair                     Run 37               Run 39
======================================  ===================  ===================
Extraction                              layout tool          OpenROAD, via R
Hold aim                                15 ps                12 ps
Hold at FF before and after             +3.2, +15.1 ps       +4.4, +12.1 ps
Setup at SS before and after            +28.5, +4.6 ps       +31.6, +9.3 ps
Hold buffers added                      279                  21
======================================  ===================  ===================

The hold buffers of the whole flow are counted in section 10.7 of the
specification. The sign-off of run 43 gives the figures that this stage
aimed at.
