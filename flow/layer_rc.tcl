# ======================================================================
# layer_rc.tcl
# Layer resistance and capacitance, M8 and M9 added
# ======================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform leaves the supply mesh layers without resistance, which
# stops the drop analysis. Values follow the extraction rules (kohm/um).
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The platform prices clock wires at about 51 ohm/um, where the M5 that
# they are routed on has 19
set_wire_rc -clock -layer M5
