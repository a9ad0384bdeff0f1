# ======================================================================
# registers.txt
# Registers of the ECO of release 1.1, read by scripts/eco_cones.py
# ======================================================================
#
# changed PATTERN          a register of release 1.0 whose next state the
#                          RTL patch changes; its fan-in cone is copied
# added PATTERN SIBLINGS   new registers, placed beside the registers of
#                          their own module that SIBLINGS matches
#
# Every new register of the resynthesized netlist must match an 'added'
# line. * is the only wildcard.

# The snapshot word of ERRORS now carries error_hold[31:24]
changed registers.snapshot_data[24]$*
changed registers.snapshot_data[25]$*
changed registers.snapshot_data[26]$*
changed registers.snapshot_data[27]$*
changed registers.snapshot_data[28]$*
changed registers.snapshot_data[29]$*
changed registers.snapshot_data[30]$*
changed registers.snapshot_data[31]$*

# The flag beside the requantizer's code, the count beside the other error
# counts, and the holding register's new byte beside its other bytes
added partials.requant.saturated_out* partials.requant.e4m3_out*
added registers.saturation_count* registers.tag_error_count*
added registers.error_hold* registers.error_hold*
