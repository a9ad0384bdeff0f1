.. ======================================================================
.. 06_power_grid.rst
.. Denser straps against the static IR drop
.. ======================================================================

==================================
Run 06: power grid
==================================

Run 05 missed the static IR drop limit of 2% on both rails. The solver's
segment currents (``ir/VDD.current.csv``) show where the drop arises, as
listed below for the worst segment of each kind.

==============  ==========================
Segment         Worst (run 05)
==============  ==========================
M1 and M2       0.4 mV
M5 run          4.7 mV
V5 cut          1.39 mA, one cut
M6 run          7.6 mV
V6 array        2.05 mA
M7 run          7.0 mV
M8 run          1.2 mV
==============  ==========================

The rails below M5 lose almost nothing. The loss lies in the few M5 to M6
crossings, which have room for a single V5 cut, and in the M6 and M7 runs
between feed points. Commit ``a6d8049`` halves the M5 and M6 strap pitch
to 5.4 um and the M7 pitch to 10.8 um, which doubles the V5 crossings per
area, quarters them per M6 run and halves the M6 and M7 runs. The rest of
the flow is unchanged.

The results before and after are given below.

===============================  ==========  ==========
Figure                           Run 05      Run 06
===============================  ==========  ==========
Static drop VDD                  3.73%       1.19%
Static drop VSS                  3.81%       1.11%
Setup at SS, flow report (ps)    +4.3        +26.2
Hold at FF, flow report (ps)     +9.7        +8.0
Global-route edges over          20          37
adjusted capacity (none short)
Router markers                   0           0
===============================  ==========  ==========

The worst drop now lies at the partial store in the south-west corner
(8.3 mV). Only the ``ir`` check was run on this layout. Note that the
sign-off adds each macro's ``macro_mw`` to the power that its Liberty
view gives (about 3.3 mW each), so the macros draw 7.6, 5.4 and 4.2 mW
in this analysis against the 4, 2 and 0.8 mW that the specification
gives as estimates. The drop is within the limit either way.
