# Spine rails, M7 straps down to the partitions' M6 supply pins, and the M8 and M9 mesh

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name top -voltage_domains CORE -pins M9

# rails in the spine
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_connect -grid top -layers {M1 M2}

# M7 runs over the whole die and lands on the partitions' M6 pins through their macro grid. The
# offset leaves a lane of 8.9 um (139 tracks) between two strap pairs on the spine's centre line
# for the broadcast. That lane is centred (width + spacing + pitch) / 2 from the first strap.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set centre [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2.0 / $dbu}]
set core_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set m7_width 0.544
set m7_spacing 0.8
set m7_pitch 10.8
set m7_offset [expr {fmod($centre - $core_x - ($m7_width + $m7_spacing + $m7_pitch) / 2 + 100 * $m7_pitch, $m7_pitch)}]
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch \
  -offset $m7_offset -snap_to_grid
# The stacked vias from the rails to M7 take V6 cuts 34 nm apart at the default pitch, and the
# deck wants 45 nm (V6.S.1-2-3, 61,205 markers at sign-off in run top-15).
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078

# mesh
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 2.72 -pitch 8.64 -offset 2.16
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 2.72 -pitch 8.64 -offset 2.16
add_pdn_connect -grid top -layers {M7 M8}

# Vias between the M8 and M9 straps at the default pitch break the cut spacing, so the pitch is
# widened to 0.114 um.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# partitions
define_pdn_grid -name slice -macro -cells uac_slice -voltage_domains CORE -halo {0 0 0 0}

# V6 arrays at the default 34 nm pitch break the deck's 45 nm cut spacing.
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078
