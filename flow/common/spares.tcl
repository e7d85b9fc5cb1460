set block [ord::get_db_block]
set db [ord::get_db]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set prefix $::env(SPARE_PREFIX)

# island mix, row by row
# The ties stand in the middle row, next to every pin that they hold.
set mix {
  {flop0 SDFHx1 flop1 SDFHx1}
  {clock_gate ICGx1 nand0 NAND2x1 nand1 NAND2x1 nand2 NAND2x1 tielo TIELOx1 tiehi TIEHIx1 nor0 NOR2x1 nor1 NOR2x1 nor2 NOR2x1 inv0 INVx1}
  {inv1 INVx1 aoi AOI22x1 oai OAI22x1 xor XOR2x1 buf0 BUFx4 buf1 BUFx4}
}
set masters [dict create]
set row_widths {}
foreach row $mix {
  set width 0
  foreach {kind cell} $row {
    set master [$db findMaster ${cell}_ASAP7_75t_L]
    if {$master eq "NULL"} {
      error "spares: no master ${cell}_ASAP7_75t_L"
    }
    dict set masters $kind $master
    incr width [$master getWidth]
  }
  lappend row_widths $width
}

# rows and what already stands in them
# Rows may be cut at blocks, so a row index from the first row can hold
# several segments.
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set first_row [tcl::mathfunc::min {*}[lmap row [$block getRows] {[$row getBBox] yMin}]]
set origin [tcl::mathfunc::min {*}[lmap row [$block getRows] {[$row getBBox] xMin}]]
proc row_index {y} {
  expr {($y - $::first_row) / $::row_height}
}
set segments [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend segments [row_index [$box yMin]] [list $row [$box xMin] [$box xMax]]
}
proc segment {index x0 x1} {
  if {[dict exists $::segments $index]} {
    foreach segment [dict get $::segments $index] {
      lassign $segment row west east
      if {$x0 >= $west && $x1 <= $east} {
        return $row
      }
    }
  }
  return {}
}

set taken [dict create]
proc take {x0 y0 x1 y1} {
  for {set index [row_index $y0]} {$index * $::row_height + $::first_row < $y1} {incr index} {
    if {$index >= 0} {
      dict lappend ::taken $index [list $x0 $x1]
    }
  }
}
proc clear {index x0 x1} {
  if {![dict exists $::taken $index]} {
    return 1
  }
  foreach span [dict get $::taken $index] {
    if {$x0 < [lindex $span 1] && [lindex $span 0] < $x1} {
      return 0
    }
  }
  return 1
}

# Fixed cells (taps, end caps) and blocks with their halo, and placement
# blockages, are kept clear. Movable cells are not legal yet, so detailed
# placement moves them off the islands.
set halo [expr {round($::env(SPARE_HALO) * $dbu)}]
set blocks {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    lappend blocks $inst
    take [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
  } elseif {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# regions
# core: the whole core; control: west of the tile row, SRAMs aside; south
# and north: the strips under and over the tile row.
set core [$block getCoreArea]
set tiles [lmap inst $blocks {expr {[[$inst getMaster] getName] eq "mec_tile" ? [$inst getBBox] : [continue]}}]
proc region_box {name} {
  set core $::core
  if {$name eq "core"} {
    return [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  }
  if {![llength $::tiles]} {
    error "spares: region $name needs the tile row, and no tile is placed"
  }
  set west [tcl::mathfunc::min {*}[lmap box $::tiles {$box xMin}]]
  set east [tcl::mathfunc::max {*}[lmap box $::tiles {$box xMax}]]
  set south [tcl::mathfunc::min {*}[lmap box $::tiles {$box yMin}]]
  set north [tcl::mathfunc::max {*}[lmap box $::tiles {$box yMax}]]
  switch $name {
    control { return [list [$core xMin] [$core yMin] $west [$core yMax]] }
    south { return [list $west [$core yMin] $east $south] }
    north { return [list $west $north $east [$core yMax]] }
  }
  error "spares: unknown region $name"
}

# the free place nearest to a point for an island, inside a box
proc island_place {cx cy box} {
  lassign $box x0 y0 x1 y1
  set lines [llength $::mix]
  set width [tcl::mathfunc::max {*}$::row_widths]
  set west [expr {$::origin + (($x0 - $::origin + $::site_width - 1) / $::site_width) * $::site_width}]
  set best {}
  foreach index [lsort -integer [dict keys $::segments]] {
    set y [expr {$::first_row + $index * $::row_height}]
    if {$y < $y0 || $y + $lines * $::row_height > $y1} {
      continue
    }
    set rise [expr {abs($y + $lines * $::row_height / 2 - $cy)}]
    if {[llength $best] && $rise >= [lindex $best 0]} {
      continue
    }
    for {set x $west} {$x + $width <= $x1} {incr x $::site_width} {
      set distance [expr {abs($x + $width / 2 - $cx) + $rise}]
      if {[llength $best] && $distance >= [lindex $best 0]} {
        continue
      }
      set free 1
      for {set line 0} {$line < $lines} {incr line} {
        set end [expr {$x + [lindex $::row_widths $line]}]
        if {[segment [expr {$index + $line}] $x $end] eq {} || ![clear [expr {$index + $line}] $x $end]} {
          set free 0
          break
        }
      }
      if {$free} {
        set best [list $distance $x $index]
      }
    }
  }
  return $best
}

# islands on a grid of each region, each at the free place nearest to its
# cell's centre, first within the cell and then within the region
set islands 0
set cells 0
foreach {region columns lines} $::env(SPARE_GRID) {
  lassign [region_box $region] x0 y0 x1 y1
  for {set column 0} {$column < $columns} {incr column} {
    for {set line 0} {$line < $lines} {incr line} {
      set cell_x0 [expr {$x0 + ($x1 - $x0) * $column / $columns}]
      set cell_x1 [expr {$x0 + ($x1 - $x0) * ($column + 1) / $columns}]
      set cell_y0 [expr {$y0 + ($y1 - $y0) * $line / $lines}]
      set cell_y1 [expr {$y0 + ($y1 - $y0) * ($line + 1) / $lines}]
      set cx [expr {($cell_x0 + $cell_x1) / 2}]
      set cy [expr {($cell_y0 + $cell_y1) / 2}]
      set place [island_place $cx $cy [list $cell_x0 $cell_y0 $cell_x1 $cell_y1]]
      if {![llength $place]} {
        set place [island_place $cx $cy [list $x0 $y0 $x1 $y1]]
      }
      set island "${prefix}${region}_c${column}_r${line}"
      if {![llength $place]} {
        error "spares: no room for $island in region $region"
      }
      lassign $place - x index

      # cells in the island's rows, each with its row's orientation
      set low [odb::dbNet_create $block ${island}_low]
      set placed {}
      for {set row 0} {$row < [llength $mix]} {incr row} {
        set dbrow [segment [expr {$index + $row}] $x [expr {$x + [lindex $row_widths $row]}]]
        set left $x
        foreach {kind cell} [lindex $mix $row] {
          set master [dict get $masters $kind]
          set inst [odb::dbInst_create $block $master ${island}_$kind]
          $inst setOrient [$dbrow getOrient]
          $inst setLocation $left [[$dbrow getBBox] yMin]
          $inst setPlacementStatus FIRM
          incr left [$master getWidth]
          lappend placed $inst
        }
        take $x [[$dbrow getBBox] yMin] $left [[$dbrow getBBox] yMax]
      }

      # every input on the island's low tie, every output open
      foreach inst $placed {
        foreach iterm [$inst getITerms] {
          if {[$iterm getSigType] in {POWER GROUND}} {
            continue
          }
          if {[$iterm isInputSignal]} {
            $iterm connect $low
          } elseif {[[$iterm getMTerm] getName] eq "L" && [string match TIELO* [[$inst getMaster] getName]]} {
            $iterm connect $low
          }
        }
        # A flop stays free, since the tree builder stops at a dont_touch
        # flop. Its clock pin is on the tie, which no tree reaches.
        if {![string match SDFH* [[$inst getMaster] getName]]} {
          $inst setDoNotTouch 1
        }
        incr cells
      }
      $low setDoNotTouch 1
      puts [format "spares: %s at (%.3f, %.3f) um" $island [expr {$x / $dbu}] [expr {($first_row + $index * $row_height) / $dbu}]]
      incr islands
    }
  }
}
global_connect
puts "spares: $cells cells in $islands islands"
