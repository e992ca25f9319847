# ==============================================================================
# names.tcl
# Net names apart from instance names on the routed database
# ==============================================================================

source flow/common.tcl

read_db $out/7_route.odb

# Verilog gives the nets and the instances of a module one name space, and
# OpenROAD's does not: the clock balance and the port ties of the flow made a
# net and an instance of one name (clkdelay_0, port_tie_0). Simulators and
# Yosys refuse such a netlist, and a SPEF reader takes a node of such a net
# (clkdelay_0:12) for a pin of the instance, so the extraction that the ECO
# round times with would lose those nets' nodes. Each such net takes the
# suffix _net here, before the extraction. The wires stay as they are.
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

write_db $out/7_named.odb
