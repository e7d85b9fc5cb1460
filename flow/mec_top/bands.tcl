set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set die [$block getDieArea]
set m7 [[ord::get_db_tech] findLayer M7]
set tracks [[$block findTrackGrid $m7] getGridX]
set track_pitch [expr {[$m7 getPitch] / $dbu}]

# M7 reservation
# A third of the M7 tracks across the die belong to the chip's transmit
# buses. They get eight full-height bands of routing blockage, one centred
# over each tile, where neither the top's wires nor its grid may go.
set reserved [expr {int(ceil([llength $tracks] / 3.0))}]
set per_tile [expr {int(ceil($reserved / 8.0))}]
for {set tile 0} {$tile < 8} {incr tile} {
  set box [[$block findInst u_tile$tile] getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set first 0
  while {[lindex $tracks [expr {$first + $per_tile / 2}]] < $centre} {
    incr first
  }
  set west [expr {[lindex $tracks $first] / $dbu - $track_pitch / 2}]
  set east [expr {[lindex $tracks [expr {$first + $per_tile - 1}]] / $dbu + $track_pitch / 2}]
  if {$west * $dbu < [$box xMin] || $east * $dbu > [$box xMax]} {
    error "M7 band of u_tile$tile is wider than the tile"
  }
  create_obstruction -layer M7 -region [list $west [expr {[$die yMin] / $dbu}] $east [expr {[$die yMax] / $dbu}]]
}
puts [format "M7 bands: %d of %d tracks, %.3f um over each tile" [expr {8 * $per_tile}] [llength $tracks] \
  [expr {$per_tile * $track_pitch}]]
