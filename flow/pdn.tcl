# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell rails and the lower straps
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# mesh up to the supply pins on M9, with the straps centred so that the first and last pair of each
# layer stand at the core edges; r04's M8 and M9 straps stopped 20 um short of the east edge, and
# the NMS memory there dropped 2.8%
set core [[ord::get_db_block] getCoreArea]
set core_width [ord::dbu_to_microns [$core dx]]
set core_height [ord::dbu_to_microns [$core dy]]
set mesh_pitch 10.8
proc centred_offset {span width spacing pitch} {
  set pair [expr {2 * $width + $spacing}]
  set count [expr {int(($span - $pair) / $pitch) + 1}]
  return [format %.3f [expr {($span - $pair - ($count - 1) * $pitch) / 2}]]
}
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch $mesh_pitch \
  -offset [centred_offset $core_width 0.544 0.544 $mesh_pitch]
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch $mesh_pitch \
  -offset [centred_offset $core_height 1.6 1.6 $mesh_pitch]
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch $mesh_pitch \
  -offset [centred_offset $core_width 1.6 1.6 $mesh_pitch]
# V6 cuts at the default pitch break the deck's 45 nm spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
# V8 arrays at the default pitch stream out with overlapping cuts
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# memories: the M5 straps cross their M4 supply pins
define_pdn_grid -name memories -voltage_domains CORE -macro \
  -cells {fakeram_256x64 fakeram_256x128 fakeram7_64x256 fakeram7_128x64} \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid memories -layers {M4 M5}
