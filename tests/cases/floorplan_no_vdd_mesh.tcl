# ==============================================================================
# floorplan_no_vdd_mesh.tcl
# Deliberately broken grid: the VDD straps and vias are gone
# ==============================================================================

# The floorplan check must fail on this input (sources_VDD: the sign-off
# configuration's VDD points lie on no M9 strap of VDD).
set net [[ord::get_db_block] findNet VDD]
foreach swire [$net getSWires] {
  odb::dbSWire_destroy $swire
}
