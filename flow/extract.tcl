# ======================================================================
# extract.tcl
# Extraction of a routed DEF with the kit's via resistances
# ======================================================================

# The layout tool's own extraction read FF hold at the activation ports
# up to 2.8 ps better than sign-off's, which extracts in OpenROAD with the
# kit's via resistances. Repair on the routed block takes this
# extraction instead, run in OpenROAD on the block written as DEF.
#
#     EXTRACT_DEF=IN.def EXTRACT_SPEF=OUT.spef openroad -exit extract.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# The technology LEF gives the cut layers no resistance (ohm per cut)
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
