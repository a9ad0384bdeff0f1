.. ======================================================================
.. 35_power_breakdown.rst
.. Release 1.4's power by class and the first gated layout
.. ======================================================================

=======================================================
Run 35: power breakdown of release 1.4, SRAM gates
=======================================================

Release 1.4 draws 97.06 mW at TT on the workload run at 1.3 GHz (run 34).
``scripts/power_breakdown.py`` splits that figure by class and by unit
from the sign-off run's per-instance file and the workload activity that
it was computed with. A register's clock-pin share is fitted per cell type
from its internal power against the toggle rates of its clock and output
pins (0.59 fJ per clock edge for SDFHx1, 0.86 to 0.90 fJ for SDFHx4).

.. code-block:: text

   class                                      mW   share
   SRAM estimates added by sign-off        22.57   23.3%
   SRAM macros (Liberty)                   25.24   26.0%
   clock tree buffers                       8.10    8.3%
   clock gates                              0.04    0.0%
   register clock pins                     14.49   14.9%
   register data                            7.50    7.7%
   combinational                           17.47   18.0%
   hold buffers                             0.74    0.8%
   leakage                                  0.92    0.9%

The seven macros take 3.50 mW each of internal power whatever their
access, because their clock pins see every edge. Their access duty on the
workload run is 72% for each weight bank, 12% for each activation bank and
2.7% for the partial store. Of the units outside the columns, partial
control has the most registers that hold, 2,230 registers of which 3.4%
load a new value on a cycle, for 3.53 mW of register power.

===============  =========  ===================  ==============  ==========
Unit             Registers  New value per cycle  Registers (mW)  SRAMs (mW)
===============  =========  ===================  ==============  ==========
columns, dot     5,052      0.365                12.88           0
columns, adder   852        0.317                2.00            0
partials         2,230      0.034                3.53            3.50
base             2,057      0.041                0.99            0
activations      826        0.063                1.02            7.00
weights          296        0.413                0.76            14.74
registers        354        0.013                0.48            0
scheduler        137        0.021                0.21            0
===============  =========  ===================  ==============  ==========

The existing gates cover the columns (enable duty 96%), the base entries
(4.1%) and the weight fill register (96%). The fixes were ranked by the
saving that this breakdown gives them.

==========================================  ===================  ====================
Fix                                         Expected saving      Reason
==========================================  ===================  ====================
SRAM clock gates, enabled on ce             about 13.5 mW        3.5 mW x (1 - duty)
Register gates in partial control           about 2.5 mW         2,230 clock pins
Tree and hold repair                        under 1 mW           no saving measured
AHB-Lite registers                          under 0.5 mW         354 clock pins
==========================================  ===================  ====================

The AHB-Lite registers were left ungated. Their bus registers load on
``ahb_hready`` and their reset comes from ``hresetn``, both inputs, which
no gate enable may have in its fan-in (DR-46), and the counters in the
compute domain hold 96 bits for about 0.15 mW.

Run 35 laid out the SRAM gates alone, each wrapper's ``clock_gate`` with
its ICGx1. The SRAM branch fed each gate in place of the SRAM pin, and the
far weight banks' clock pins arrived only 7.5 and 6.8 ps ahead of the
mean register arrival at FF, against 50 ps, because the ICGx1 took about
40 ps to drive the pin. The tree stage now swaps the SRAM gates to ICGx4,
and run 36 brought every SRAM 44.6 to 61.6 ps ahead at FF with setup
+8.3 ps at SS.

Run 36 also compared FF hold in a session with both corners loaded, as the
routed-block repair times it, and in a session of FF alone. On the same
SPEF the two-corner session read hold 0.3 ps better on every port group
(base inputs +6.18 against +5.85 ps).
