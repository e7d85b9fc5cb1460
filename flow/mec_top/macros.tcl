set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_west [expr {[$core xMin] / $dbu}]
set core_south [expr {[$core yMin] / $dbu}]
set core_east [expr {[$core xMax] / $dbu}]
set core_north [expr {[$core yMax] / $dbu}]

# tile row
# Tiles stand on a 0.432 um grid, the common multiple of the site and the M5
# track, so that their edge pins land on the top's own tracks.
set grid 0.432
set tile_master [[$block findInst u_tile0] getMaster]
set tile_width [expr {[$tile_master getWidth] / $dbu}]
set tile_height [expr {[$tile_master getHeight] / $dbu}]
set tile_pitch [expr {ceil(($tile_width + 3.0) / $grid) * $grid}]
set channel [expr {$tile_pitch - $tile_width}]
set south_strip 4.32
set north_strip 8.64
set row_south [expr {$core_south + $south_strip}]
set row_north [expr {$row_south + $tile_height}]
set row_west [expr {floor(($core_east - 7 * $tile_pitch - $tile_width) / $grid + 1e-6) * $grid}]
set row_east [expr {$row_west + 7 * $tile_pitch + $tile_width}]

if {$channel > 10.0} {
  error "channel of $channel um is over the 10 um limit"
}
if {abs($core_north - $row_north - $north_strip) > 0.001} {
  error [format "core of %.3f um height, %.3f expected for the tile" [expr {$core_north - $core_south}] \
    [expr {$south_strip + $tile_height + $north_strip}]]
}
if {$row_west - $core_west < 72.0} {
  error [format "control block of %.3f um, 72 um planned" [expr {$row_west - $core_west}]]
}

for {set tile 0} {$tile < 8} {incr tile} {
  set x [expr {$row_west + $tile * $tile_pitch}]
  place_macro -macro_name u_tile$tile -location [list $x $row_south] -orientation R0 -exact
}

# channels
# No cell may stand between two tiles, so every channel is blocked for
# placement over the full height of the row.
for {set tile 0} {$tile < 7} {incr tile} {
  set west [expr {$row_west + $tile * $tile_pitch + $tile_width}]
  create_blockage -region [list $west $row_south [expr {$west + $channel}] $row_north]
}
puts [format "tile row %.3f to %.3f um, channels %.3f um" $row_west $row_east $channel]

# SRAM pairs
# Each bank's pair stands upright and back to back: the snapshot macro faces
# west to the register logic and the active macro faces east to the
# accumulator and update engines. Bank A is the southern pair.
set sram_master [[ord::get_db] findMaster fakeregfile_64x64]
set sram_width [expr {[$sram_master getWidth] / $dbu}]
set sram_height [expr {[$sram_master getHeight] / $dbu}]
set pair_west [expr {ceil(($core_west + 16.0) / $grid) * $grid}]

# Each macro draws its 2 mW through 19 M4 lines of each supply, which meet
# the M5 straps of the grid (VDD on multiples of 4.32 um, VSS halfway
# between). A snapshot macro crossed by one VDD strap dropped 2.02%, so the
# pairs move east until both macros span two straps of each net.
proc straps_across {west east first} {
  expr {int(floor(($east - $first) / 4.32)) - int(ceil(($west - $first) / 4.32)) + 1}
}
while {1} {
  set fed 1
  foreach west [list $pair_west [expr {$pair_west + $sram_width}]] {
    set east [expr {$west + $sram_width - 0.096}]
    set west [expr {$west + 0.096}]
    if {[straps_across $west $east 0.0] < 2 || [straps_across $west $east 2.16] < 2} {
      set fed 0
    }
  }
  if {$fed} {
    break
  }
  set pair_west [expr {$pair_west + $grid}]
}

set gap [expr {($core_north - $core_south - 2 * $sram_height) / 3}]
set pair_south(a) [expr {floor(($core_south + $gap) / 2.16) * 2.16}]
set pair_south(b) [expr {ceil(($core_north - $gap - $sram_height) / 2.16) * 2.16}]

set placed 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $sram_master} {
    continue
  }
  set name [$inst getName]
  if {![regexp {_(a|b)_(active|snapshot)} $name -> bank role]} {
    error "SRAM $name belongs to no bank"
  }
  if {$role eq "snapshot"} {
    place_macro -macro_name $name -location [list $pair_west $pair_south($bank)] -orientation R0 -exact
  } else {
    place_macro -macro_name $name -location [list [expr {$pair_west + $sram_width}] $pair_south($bank)] \
      -orientation MY -exact
  }
  incr placed
}
if {$placed != 4} {
  error "$placed SRAMs placed, four expected"
}
