# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# BUMP PATTERN
# Bumps sit on a 50 um grid centred on the die, VDD and VSS in a
# checkerboard. The M9 and M8 straps repeat every 6 um, VDD a quarter pitch
# below the bump line and VSS a quarter above, so every 20 um pad covers
# three straps of each net wherever it falls on the grid.
# Run 006 dropped 21.5 mV on VDD, about 5 mV of it under the bumps and the
# rest across M8 and M9 towards the east edge. The straps are therefore
# close to the deck's 2 um maximum width and 1 um spacing, which takes each
# net's share of those layers from 16% to 32%.
set bump_pitch 50.0
set bump_pad 20.0
set mesh_pitch 6.0
set mesh_width 1.9
set die_rect [[ord::get_db_block] getDieArea]
set core_rect [[ord::get_db_block] getCoreArea]
set units [[ord::get_db_block] getDbUnitsPerMicron]
set die_centre_x [expr {([$die_rect xMin] + [$die_rect dx] / 2.0) / $units}]
set die_centre_y [expr {([$die_rect yMin] + [$die_rect dy] / 2.0) / $units}]
set mesh_x0 [expr {[$core_rect xMin] / double($units)}]
set mesh_y0 [expr {[$core_rect yMin] / double($units)}]

# pdngen counts a strap's offset from the core edge to the strap's centre
proc mesh_offset {centre start} {
    global mesh_pitch
    set first [expr {$centre - $mesh_pitch / 4 - $start}]
    return [expr {$first - floor($first / $mesh_pitch) * $mesh_pitch}]
}
set m9_offset [mesh_offset $die_centre_x $mesh_x0]
set m8_offset [mesh_offset $die_centre_y $mesh_y0]
set mesh_spacing [expr {$mesh_pitch / 2 - $mesh_width}]

# CORE GRID
# The rails and the M5/M6 straps are the platform's. M7 straps are sparse,
# every second M6 pair, to land the vias from M8 and leave M7 to signals.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing \
    -pitch $mesh_pitch -offset $m8_offset -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing \
    -pitch $mesh_pitch -offset $m9_offset -starts_with POWER

# Cut pitches widened where the default arrays break the via spacing rules:
# V6 needs 0.34 by 0.08 um and V8 0.114 um.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# The fakeram supply pins are horizontal M4 straps over the whole macro; the
# core M5 straps cross them and drop vias.
define_pdn_grid -name macros -macro -default -voltage_domains CORE \
    -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
