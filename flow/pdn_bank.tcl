# Power grid of the bank tile
source $::env(FLOW_DIR)/lib.tcl
source $::env(FLOW_DIR)/checks.tcl

read_libraries
read_db $::env(OUT)/2_floorplan.odb
read_constraints

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M6 strap pitch
# The straps are centred in the gaps between the reserved M6 bands that the
# floorplan left as obstructions, at the bands' own pitch.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band_centres {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] == "M6"} {
    lappend band_centres [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}
set band_centres [lsort -integer $band_centres]
if {[llength $band_centres] < 2} {
  error "expected the floorplan's M6 bands, found [llength $band_centres]"
}

set strap_width $::env(M6_STRAP_WIDTH)
set strap_spacing $::env(M6_STRAP_SPACING)
set strap_pair [expr {2 * $strap_width + $strap_spacing}]
set strap_pitch [expr {double([lindex $band_centres 1] - [lindex $band_centres 0]) / $dbu}]
# pdngen's offset is to the centre line of the first strap.
set strap_offset [expr {double([lindex $band_centres 0] - [[$block getCoreArea] yMin]) / $dbu \
  - $strap_pitch / 2 - $strap_pair / 2 + $strap_width / 2}]

# Grid
# M5 straps at 2.16 um. The drop sits mostly in the M1 and M2 rails between
# them: on R08's routed tile and power the grid trial read 3.82 mV at a
# pitch of 2.7 um and 3.20 mV at 2.16 um, against the tile's 4.2 mV share,
# and the tile at 52% has the same power on a smaller grid.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
pdngen

# Checks
check_supplies -floorplanning

write_db $::env(OUT)/3_pdn.odb
