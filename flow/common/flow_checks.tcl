# faults that stop the flow before the clock tree
set block [ord::get_db_block]
set faults {}

# every endpoint, port and register timed
# Spare flops have their clock pins tied low and belong to no clock, so
# their pins are taken out of the list, and counted. Any other unclocked
# register still fails.
with_output_to_variable setup { check_setup -verbose }
set prefix [expr {[info exists ::env(SPARE_PREFIX)] ? $::env(SPARE_PREFIX) : ""}]
set warnings {}
foreach line [split [string trim $setup \n] \n] {
  if {[regexp {^\s+\S} $line] && [llength $warnings]} {
    lset warnings end 1 [concat [lindex $warnings end 1] [list [string trim $line]]]
  } elseif {[string trim $line] ne ""} {
    lappend warnings [list $line {}]
  }
}
set skipped 0
foreach warning $warnings {
  lassign $warning head names
  set others [lmap name $names {expr {$prefix ne "" && [string match ${prefix}* $name] ? [continue] : $name}}]
  incr skipped [expr {[llength $names] - [llength $others]}]
  if {[llength $others] || ![llength $names]} {
    lappend faults "check_setup:\n$head\n  [join $others "\n  "]"
  }
}
if {$prefix ne ""} {
  puts "check_setup: $skipped pins of spare cells ($prefix*) left out"
}

# every name in the constraints matched, found by reading them again with
# queries that note an empty answer
set ::unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query ::checked_$query
  proc $query args [format {
    set found [::checked_%1$s {*}$args]
    if {[llength $found] == 0} {
      lappend ::unmatched "%1$s $args"
    }
    return $found
  } $query]
}
source $::env(CONSTRAINTS)
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query {}
  rename ::checked_$query $query
}
foreach miss $::unmatched {
  lappend faults "the SDC matches nothing with $miss"
}

# macros fixed, on the grid, inside the core and apart
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro $name is [$inst getPlacementStatus], not fixed"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend faults "macro $name is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name lies outside the core"
  }
  foreach other $macros {
    set them [$other getBBox]
    if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
      lappend faults "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

# every supply pin on a supply net, and each grid in one piece; the grid is
# checked without the cells, which touch the rails only once legal
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on no $type net"
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} && [catch {check_power_grid -floorplanning -net [$net getName]} message]} {
    lappend faults "supply [$net getName]: $message"
  }
}

if {[llength $faults]} {
  foreach fault [lrange $faults 0 49] {
    puts "FAULT $fault"
  }
  error "[llength $faults] faults before the clock tree"
}
puts "checks before the clock tree: clean"
