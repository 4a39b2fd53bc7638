# Power grid

# Connect the supply pins
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the phase of the M8 and M9 mesh
# Its straps alternate VDD and VSS every MESH_PITCH / 2, symmetric about the bump centres, so that every pad of
# BUMP_PAD covers three straps of each net. flow/bumps.py puts the sign-off feed points on the same straps.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_x0 [expr {([$core xMin] - [$die xMin]) / double($dbu)}]
set core_y0 [expr {([$core yMin] - [$die yMin]) / double($dbu)}]
set mesh_pitch $::env(MESH_PITCH)
set mesh_width $::env(MESH_WIDTH)
if {abs(fmod($::env(BUMP_PITCH), $mesh_pitch)) > 1e-6} {
  utl::error FLW 721 "pdn: BUMP_PITCH $::env(BUMP_PITCH) is no multiple of MESH_PITCH $mesh_pitch"
}
set first_vdd [expr {$::env(BUMP_OFFSET) - $mesh_pitch / 4.0}]
proc mesh_offset {first origin pitch width} {
  set centre [expr {$first - floor(($first - $origin - $width / 2.0) / $pitch) * $pitch}]
  expr {$centre - $origin}
}
set mesh_x_offset [mesh_offset $first_vdd $core_x0 $mesh_pitch $mesh_width]
set mesh_y_offset [mesh_offset $first_vdd $core_y0 $mesh_pitch $mesh_width]
set mesh_spacing [expr {$mesh_pitch / 2.0 - $mesh_width}]

# Standard-cell grid
# The block draws about 2 W/mm2 at 0.70 V (J = 2.9 uA/um2) and may drop 16.8 mV on each rail. With about 1.3 ohm/sq
# on the rails and 0.4 ohm/sq from M5 up, each level drops J x feed width x ohm/um x span^2 / 8:
#   M1 and M2 rails  0.018 um, fed by M5 every 5.4 um               0.54 um x 27.9 ohm/um x 5.4 um     0.2 mV
#   M5  0.120 um at 5.4 um, fed by M6 every 5.4 um                  5.4 um x 3.8 ohm/um x 5.4 um       0.2 mV
#   M6  0.288 um at 5.4 um, fed by M7 every 10.8 um                 5.4 um x 1.3 ohm/um x 10.8 um      0.3 mV
#   M7  0.544 um at 10.8 um, fed by M8 every 6.25 um                10.8 um x 0.74 ohm/um x 6.25 um    0.1 mV
#   M8 and M9  1.6 um at 6.25 um a net, 14 mA spread from each bump's pad over 50 x 50 um            2.3 mV
# The average is not what binds. A clock buffer draws about 47 uA, and where a cluster of them ends a row in a macro
# channel, its rail is fed from one side only. With M5 every 10.8 um such rails dropped 28 mV at sign-off, most of it
# along 8.6 um of rail (27.9 ohm/um). M5 and M6 at 5.4 um, the density of the platform's own grid, halve that span.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -pitch 5.4 -spacing 2.58 -offset 2.64
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 5.4 -spacing 2.412 -offset 2.556
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.8 -spacing 4.856 -offset 5.128
add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch $mesh_pitch -spacing $mesh_spacing -offset $mesh_y_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $mesh_pitch -spacing $mesh_spacing -offset $mesh_x_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Space the V6 and V8 cuts wider than pdngen does, because the sign-off deck wants 45 nm between V6 cuts and its
# wire check rejects the dense V8 arrays.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grid: M5 straps across the supply pins of the SRAMs on M4, joined to the M6 straps of the core grid
define_pdn_grid -name sram -macro -cells {fakeram.*} -voltage_domains CORE -halo {0.5 0.5 0.5 0.5} -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.120 -pitch 5.4 -spacing 2.58 -offset 1.2
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
