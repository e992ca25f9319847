# ==============================================================================
# final.tcl
# Supply connections and the hand-off views
# ==============================================================================

source flow/common.tcl

read_db $out/8_eco.odb

check_placement -verbose
global_connect

# ------------------------------------------------------------------------------
# Net names
# ------------------------------------------------------------------------------

# The names stage renamed every net that shared its name with an instance;
# the ECO round's cells are named apart from the start. A clash left here
# stops the stage, as the netlist written below would be refused.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    error "net [$net getName] still shares its name with an instance"
  }
}

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/6_final.v
