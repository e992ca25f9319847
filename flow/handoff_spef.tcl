# ==============================================================================
# handoff_spef.tcl
# Routed parasitics of the final database
# ==============================================================================

source flow/common.tcl
source flow/extract.tcl

read_db $out/6_final.odb

set views $::env(HANDOFF)/spef

# The SS, TT and FF views are one extraction, because the platform's rules
# carry no corner of their own for each.
extract_routed_parasitics $views/$design.SS.spef
foreach corner {TT FF} {
  file copy -force $views/$design.SS.spef $views/$design.$corner.spef
}
