source [file join [file dirname [info script]] bump_sites.tcl]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M9 straps alternate VSS and VDD every 5 um, and every bump's pad covers four
# of them, at 2.5 and 7.5 um either side of its centre, two of each net. The
# offset runs from the core edge to the centre of the first strap
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core_left [expr {double([[$block getCoreArea] xMin]) / $units}]
set core_bottom [expr {double([[$block getCoreArea] yMin]) / $units}]
lassign [lindex [bump_sites] 0] net bump_x bump_y
set strap 2.0
set pair_pitch 10.0
set m9_offset [expr {fmod($bump_x - 7.5 - $core_left, $pair_pitch / 2)}]
set m8_offset [expr {fmod($bump_y - 7.5 - $core_bottom, $pair_pitch / 2)}]

# standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.5 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $strap -spacing [expr {$pair_pitch / 2 - $strap}] \
  -pitch $pair_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $strap -spacing [expr {$pair_pitch / 2 - $strap}] \
  -pitch $pair_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the default via arrays break the V6, V7 and V8 spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macro grids: M5 over each macro joins its M4 rails to the core's M6
define_pdn_grid -name memories -voltage_domains CORE -macro \
  -cells {fakeram7_256x34 fakeram7_64x256 fakeregfile_64x64} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.5
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
