# ==============================================================================
# route_spef.tcl
# Parasitics of the routed database for the ECO round
# ==============================================================================

source flow/common.tcl
source flow/extract.tcl

read_db $out/7_named.odb

# Sign-off extracts with the same rules and via resistances; on run r22's
# final database the two SPEF files differed only in their date line.
extract_routed_parasitics $::env(ECO_PARASITICS)
