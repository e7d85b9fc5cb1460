# bits low to high of a bus, as port names
proc bus_bits {bus low high} {
  set names {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend names "$bus\[$bit\]"
  }
  return $names
}

# spreads ports evenly along one edge of the die, in the order given, west
# to east on the south and north edges and south to north on the others,
# leaving the corners free
proc spread_pins {edge layer corner names} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
  set across [expr {$edge in {south north}}]
  if {$across} {
    set start [expr {[$die xMin] / $dbu + $corner}]
    set end [expr {[$die xMax] / $dbu - $corner}]
    set fixed [expr {$edge eq "south" ? [$die yMin] / $dbu : [$die yMax] / $dbu}]
  } else {
    set start [expr {[$die yMin] / $dbu + $corner}]
    set end [expr {[$die yMax] / $dbu - $corner}]
    set fixed [expr {$edge eq "west" ? [$die xMin] / $dbu : [$die xMax] / $dbu}]
  }
  set pitch [expr {($end - $start) / [llength $names]}]
  set along [expr {$start + $pitch / 2}]
  foreach name $names {
    if {[$block findBTerm $name] eq "NULL"} {
      error "no port $name"
    }
    set location [expr {$across ? [list $along $fixed] : [list $fixed $along]}]
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set along [expr {$along + $pitch}]
  }
  puts "[llength $names] pins on the $edge edge at [format %.3f $pitch] um"
}
