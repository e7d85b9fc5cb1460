# power recovery
# Cells whose paths all keep setup slack over the floor at SS move to RVT
# and to the smaller sizes, one at a time, and a move stays only where the
# cell's pins keep the floor. The floor is held for a later metal fix. The
# smaller sizes are barred from synthesis and repair, where they would be
# taken for speed, and are used here on slow paths alone.
set floor [expr {$::env(POWER_FLOOR) + $::env(POWER_GUARD)}]
set smaller {
  INVx1 INVxp67 INVx2 INVxp67 NAND2x1 NAND2xp5 NOR2x1 NOR2xp33
  XOR2x1 XOR2xp5 XOR2x2 XOR2xp5 XNOR2x1 XNOR2xp5 XNOR2x2 XNOR2xp5
  AOI21x1 AOI21xp5 OAI21x1 OAI21xp5 AOI22x1 AOI22xp5 OAI22x1 OAI22xp5
}
unset_dont_use [lmap {from to} $smaller {get_lib_cells */${to}_ASAP7_75t_*}]
estimate_parasitics -placement

# the worst slack at a cell's pins, at the drivers of its inputs, whose
# other loads see the change of its input capacitance, and at the outputs
# of its loads, whose other paths take its slower edge by the timer's
# worst-slew merge
proc pin_worst {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    if {[$iterm isInputSignal] && [set driver [$net getFirstOutput]] ne "NULL"} {
      lappend pins [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    }
    if {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        foreach output [[$load getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pins [get_pins [[$load getInst] getName]/[[$output getMTerm] getName]]
          }
        }
      }
    }
  }
  set worst 1e9
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# candidates by their worst slack, the most first
set block [ord::get_db_block]
set candidates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(\w+)_ASAP7_75t_(L|SL|R)$} $master -> cell vt]} {
    continue
  }
  if {[$inst isDoNotTouch] || [string match $::env(SPARE_PREFIX)* [$inst getName]] || [$inst isFixed]} {
    continue
  }
  if {$vt eq "R" && ![dict exists $smaller $cell]} {
    continue
  }
  set clock 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set clock 1
    }
  }
  if {$clock} {
    continue
  }
  set slack [pin_worst $inst]
  if {$slack >= $floor} {
    lappend candidates [list $slack $inst $cell $vt]
  }
}
puts "power recovery: [llength $candidates] cells over the floor of $floor ps"

# each cell takes the first move that keeps the floor, the largest saving first
set moves [dict create]
foreach candidate [lsort -real -decreasing -index 0 $candidates] {
  lassign $candidate - inst cell vt
  set options {}
  if {[dict exists $smaller $cell]} {
    lappend options [dict get $smaller $cell]_ASAP7_75t_R
  }
  if {$vt ne "R"} {
    lappend options ${cell}_ASAP7_75t_R
  }
  if {[dict exists $smaller $cell] && $vt ne "R"} {
    lappend options [dict get $smaller $cell]_ASAP7_75t_$vt
  }
  set old [[$inst getMaster] getName]
  foreach option $options {
    if {[[ord::get_db] findMaster $option] eq "NULL"} {
      continue
    }
    replace_cell [$inst getName] $option
    if {[pin_worst $inst] >= $floor} {
      dict incr moves "[[$inst getMaster] getName] from $vt"
      break
    }
    replace_cell [$inst getName] $old
  }
}
set total 0
foreach {move count} $moves {
  incr total $count
}
puts "power recovery: $total cells moved"
foreach move [lsort [dict keys $moves]] {
  puts [format "  %6d  %s" [dict get $moves $move] $move]
}
report_worst_slack -max
