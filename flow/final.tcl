# ==============================================================================
# final.tcl
# Supply connections and the hand-off views
# ==============================================================================

source flow/common.tcl

read_db $out/7_route.odb

check_placement -verbose
global_connect

# ------------------------------------------------------------------------------
# Net names
# ------------------------------------------------------------------------------

# Verilog gives the nets and the instances of a module one name space, and
# OpenROAD's does not: the clock balance and the port ties of the flow made a
# net and an instance of one name (clkdelay_0, port_tie_0), which simulators
# and Yosys refuse in the written netlist. Each such net takes the suffix
# _net before the views are written. The wires stay as they are.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} {
    continue
  }
  set new ${name}_net
  while {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} {
    append new _
  }
  $net rename $new
  incr renamed
}
puts "net names: $renamed nets renamed apart from the instance of the same name"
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
