set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set row [[$block findInst u_tile0] getBBox]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell rows and M5
# Rails on M1 and M2 under the rows, M5 straps up as in the tile. The grid
# stops at the tiles, whose own grid ends in M6 pins, and at the M7 bands.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 2.04 -pitch 4.32 -offset 1.08
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# M6
# The M6 straps run at about 4.32 um, pitched so that one pair falls in the
# middle of the south strip and one in the middle of the north strip, since
# the strips are too low to be sure of a pair at a fixed pitch.
set south_middle [expr {([$core yMin] + [$row yMin]) / 2.0 / $dbu}]
set north_middle [expr {([$row yMax] + [$core yMax]) / 2.0 / $dbu}]
set steps [expr {round(($north_middle - $south_middle) / 4.32)}]
set m6_pitch [expr {($north_middle - $south_middle) / $steps}]
set m6_offset [expr {$south_middle - [$core yMin] / $dbu - 0.672}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.768 -pitch $m6_pitch -offset $m6_offset
add_pdn_connect -grid core -layers {M5 M6}

# M7
# Six VDD and VSS pairs per tile pitch, in step with the tile row, so that
# every tile gets the same straps: four on each side of its reserved band,
# which removes those over the middle of the tile.
set tile_pitch [expr {([[[$block findInst u_tile1] getBBox] xMin] - [$row xMin]) / $dbu}]
set m7_pitch [expr {$tile_pitch / 6}]
set m7_offset [expr {fmod(([$row xMin] - [$core xMin]) / $dbu + 0.5, $m7_pitch) - 0.272}]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing [expr {$m7_pitch / 2 - 0.544}] -pitch $m7_pitch \
  -offset $m7_offset

# M8 and M9
# The cut pitches keep the V6 and V8 arrays within the deck's spacing, which
# the generated vias would break.
# At 1.2 GHz, M8 runs at half of 1.0's pitch, the same straps in between.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.7
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# tiles
# Each tile's M6 supply pins meet the M7 straps that cross it outside its band.
define_pdn_grid -name tiles -macro -cells mec_tile -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.08

# SRAMs
# The worst drop is at the SRAMs, whose own current comes up through their
# thin M4 supply lines. Each gets M5 straps at a quarter of the core's
# pitch, M6 straps at half of it, and two M7 pairs of its own, since the
# core's M7 pitch can leave a macro without a strap of one net over it.
define_pdn_grid -name srams -macro -cells fakeregfile_64x64 -voltage_domains CORE -halo 2.0
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.42 -pitch 1.08 -offset 0.54
add_pdn_stripe -grid srams -layer M6 -width 0.288 -spacing 0.792 -pitch 2.16 -offset 0.9
add_pdn_stripe -grid srams -layer M7 -width 0.544 -spacing 1.616 -pitch 4.32 -offset 1.0
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid srams -layers {M7 M8}
