# ==============================================================================
# floorplan_broken_mux.tcl
# Deliberately broken scan mux: its serial data input tied to the scan enable
# ==============================================================================

# The floorplan check must fail on this input (chain links), although it
# accepts the serial data on either B pin of a scan mux.
set block [ord::get_db_block]
set mux   [$block findInst scan_mux_0]
set data  [$mux findITerm B1]
set data_net [[$mux findITerm B2] getNet]
$data disconnect
$data connect $data_net
