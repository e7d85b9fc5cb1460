set started [clock milliseconds]
read_db $::env(ECO_IN)
set db [ord::get_db]
set block [ord::get_db_block]

# cells that are new or stand elsewhere than at the start, by row
set start [dict create]
set record [open $::env(ECO_PLACED)]
while {[gets $record line] >= 0} {
  dict set start [lindex $line 0] [lrange $line 1 2]
}
close $record
set blockers [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name] && [dict get $start $name] eq [$inst getLocation]} {
    continue
  }
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y [[$inst getMaster] getHeight]} {
    dict lappend blockers $y [list [$box xMin] [$box xMax]]
  }
}

# The fill that the patch took out goes back under its own name and in its
# own place wherever no such cell stands; new fill closes the gaps.
set kept 0
set dropped 0
set record [open $::env(ECO_FILL)]
while {[gets $record line] >= 0} {
  lassign $line name master_name x y orient
  set master [$db findMaster $master_name]
  set x_max [expr {$x + [$master getWidth]}]
  set free 1
  if {[dict exists $blockers $y]} {
    foreach span [dict get $blockers $y] {
      lassign $span low high
      if {$low < $x_max && $high > $x} {
        set free 0
        break
      }
    }
  }
  if {!$free} {
    incr dropped
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr kept
}
close $record
filler_placement -prefix ECO1_FILLER_ $::env(ECO_FILL_CELLS)
global_connect
check_placement

set report [open $::env(ECO_REPORT) w]
puts $report "fill kept in place $kept, left out $dropped"
puts $report [format "wall time %.0f s" [expr {([clock milliseconds] - $started) / 1000.0}]]
close $report
write_db $::env(ECO_OUT)
