# Power grid: M1 and M2 rails, M5 straps that take the rails up, M8 straps across them and M9 straps
# on top, fed at the block's M9 pins
# Only the M5 straps reach down to the rails, so the via stacks through M3 and M4 stand under about
# 2% of the block's width. The stacks from M5 to M8 stand only where those straps cross, and M9
# meets M8 alone.

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# The reserved M7 tracks repeat every third track (one period). A stack from M5 to M8 has one M7
# cut, on the M5 strap's centre line; each M5 strap is centred on the track after a reserved one,
# so that cut stands clear of the reserved tracks. The M9 straps join only M8 and need no such care.
set block [ord::get_db_block]
set m7_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M7]]
lassign [$m7_grid getGridPatternX 0] m7_origin m7_count m7_step
set m7_origin [ord::dbu_to_microns $m7_origin]
set m7_step [ord::dbu_to_microns $m7_step]
set period [expr {3 * $m7_step}]
set core_left [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]

# M5: 0.12 um (a width of the layer's width table), a VDD and VSS pair every 56 periods; pdngen
# takes a strap's offset to its centre line
set m5_width 0.12
set m5_pitch [expr {56 * $period}]
set m5_offset [expr {$m7_origin + 10 * $period + $m7_step - $core_left}]
set m5_spacing [expr {$m5_pitch / 2 - $m5_width}]

# M8: 0.288 um (its pads on M6 then have a width of M6's width table), a pair every 40 rows
set m8_width 0.288
set m8_pitch [expr {40 * $row_height}]
set m8_offset [expr {10 * $row_height}]
set m8_spacing [expr {$m8_pitch / 2 - $m8_width}]

# M9: nine periods wide, a pair every 50 periods
set m9_width [expr {9 * $period}]
set m9_pitch [expr {50 * $period}]
set m9_offset [expr {$m7_origin + 5 * $period + $m7_step - $core_left}]
set m9_spacing [expr {$m9_pitch / 2 - $m9_width}]

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with GROUND
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -offset $m5_offset -spacing $m5_spacing
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch -offset $m8_offset -spacing $m8_spacing
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch -offset $m9_offset -spacing $m9_spacing
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -split_cuts [list M7 $period]
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAMs: their M4 supply pins join the M5 straps that cross them
define_pdn_grid -name sram -macro -cells fakeram7_64x256 -voltage_domains CORE -halo {2 2 2 2}
add_pdn_connect -grid sram -layers {M4 M5}
