# ==============================================================================
# pdn.tcl
# Rails, straps and the bump mesh
# ==============================================================================

source flow/common.tcl

read_db $out/2_floorplan.odb

# M8 and M9 carry no resistance in the platform, which stops the grid
# analysis, so the extraction rules' values are set here.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Standard cell grid
# ------------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Bumps sit on a 50 um pitch with VDD and VSS in a checkerboard, the first
# row and column 10 um inside the die. M8 (rows) and M9 (columns) carry
# 1.8 um straps, VDD and VSS alternating every 3.125 um, so that each bump's
# 16 um pad lies over two straps of its own net: VDD straps are centred
# 1.5625 um before a bump column and 4.6875 um after it, VSS straps 1.5625 um
# after it and 4.6875 um before it. The deck allows M8 and M9 up to 2 um wide.
# Sign-off's sheet resistance of M7 to M9 is that of M5 (about 0.4 ohm a
# square), so the mesh needs most of those two layers: run r09, with 1.6 um
# pairs every 25 um, read 3.3% of drop against the 2.4% limit. M7 straps lie
# under every second M9 strap of each net, so that every M6 strap is fed
# within 6.25 um and every M7 strap within 3.125 um.
set bump_first  10.0
set mesh_pitch  6.25
set mesh_width  1.8
set margin      $::env(CORE_MARGIN)

# pdngen places a strap's centre at the offset from the core's corner.
set first_vdd [expr {$bump_first - $mesh_pitch / 4.0 - $mesh_pitch}]

foreach {layer width pitch} [list M7 0.544 [expr {2.0 * $mesh_pitch}] \
                                  M8 $mesh_width $mesh_pitch \
                                  M9 $mesh_width $mesh_pitch] {
  add_pdn_stripe -grid core -layer $layer -width $width \
    -spacing [expr {$mesh_pitch / 2.0 - $width}] \
    -pitch   $pitch \
    -offset  [expr {$first_vdd - $margin}] \
    -starts_with POWER
}

# M6 and M8 both run east to west, so the narrow M7 straps join them. The default via arrays above M6 break the cut spacing rules, so
# those connections are given their cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
# Macro grid
# ------------------------------------------------------------------------------

# The SRAM supply pins are M4 stripes, reached from the M5 straps above them.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x64 \
  -orient {R0 MY} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr open_pins
    }
  }
}
if {$open_pins > 0} {
  error "$open_pins supply pins are unconnected"
}

check_power_grid -net VDD -error_file $reports/pdn_VDD.rpt
check_power_grid -net VSS -error_file $reports/pdn_VSS.rpt

write_db $out/3_pdn.odb
