# ==============================================================================
# extract.tcl
# Parasitic extraction of a routed database
# ==============================================================================

# The kit's technology LEF gives the cut layers no resistance, so the via
# values of the platform's setRC.tcl (ohm a cut) are set on them first.
# The platform's rcx_patterns.rules holds one process corner (model index
# 0), which is extracted once; every corner reads that one file.
proc extract_routed_parasitics {spef} {
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  elapsed extract_parasitics
  file mkdir [file dirname $spef]
  write_spef $spef
  elapsed write_spef
}
