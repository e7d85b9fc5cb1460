set started [clock milliseconds]
set db [ord::get_db]
read_db $::env(ECO_START)
set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set report [open $::env(ECO_REPORT) w]

# fill
# Every fill cell comes out and is remembered, so that all fill that no new
# cell needs goes back later under its own name and in its own place.
set fill_masters $::env(ECO_FILL_CELLS)
set fill {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[lsearch -exact $fill_masters [$master getName]] < 0} {
    continue
  }
  lappend fill [list [$inst getName] [$master getName] {*}[$inst getLocation] [$inst getOrient]]
  odb::dbInst_destroy $inst
}
puts $report "fill removed [llength $fill]"
set record [open $::env(ECO_FILL) w]
puts $record [join $fill \n]
close $record

# the other cells' places at the start, against which the fill step finds
# new and moved cells
set record [open $::env(ECO_PLACED) w]
foreach inst [$block getInsts] {
  puts $record "[list [$inst getName]] [$inst getLocation]"
}
close $record

source $::env(ECO_ROUTING_TCL)
global_route -start_incremental

# netlist edits
proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  return $net
}

proc find_iterm {instance pin} {
  set inst [[ord::get_db_block] findInst $instance]
  if {$inst eq "NULL"} {
    error "no instance $instance"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "no pin $instance/$pin"
  }
  return $iterm
}

set touched [dict create]
set added {}
set removed {}
set clock_pins {}
set enable_pins {}
set scan_flops {}
set edits [open $::env(ECO_EDITS)]
while {[gets $edits line] >= 0} {
  set words [split $line]
  switch [lindex $words 0] {
    cell {
      lassign $words -> name master_name
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "no cell $master_name"
      }
      lappend added [odb::dbInst_create $block $master $name]
    }
    net {
      if {[$block findNet [lindex $words 1]] eq "NULL"} {
        odb::dbNet_create $block [lindex $words 1]
      }
    }
    connect {
      lassign $words -> instance pin name
      set net [find_net $name]
      [find_iterm $instance $pin] connect $net
      dict set touched [$net getName] 1
    }
    disconnect {
      lassign $words -> instance pin
      set iterm [find_iterm $instance $pin]
      dict set touched [[$iterm getNet] getName] 1
      $iterm disconnect
    }
    clock {
      lappend clock_pins [find_iterm {*}[lrange $words 1 2]]
    }
    scan_enable {
      lappend enable_pins [find_iterm {*}[lrange $words 1 2]]
    }
    scan {
      lappend scan_flops [[ord::get_db_block] findInst [lindex $words 1]]
    }
    remove {
      lappend removed [lindex $words 1]
    }
    default {
      error "cannot read edit: $line"
    }
  }
}
close $edits

foreach name $removed {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
  odb::dbInst_destroy $inst
}
puts $report "cells added [llength $added]"
puts $report "cells removed [llength $removed]"

# placement of the new cells
# Each new cell goes to the mean place of the placed pins on its nets, and
# cells that reach only other new cells follow them over a few passes.
proc pin_place {inst} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || ![$neighbour isPlaced]} {
        continue
      }
      set box [$neighbour getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {!$count} {
    return {}
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

for {set pass 0} {$pass < 6} {incr pass} {
  set waiting 0
  foreach inst $added {
    if {[$inst isPlaced]} {
      continue
    }
    set place [pin_place $inst]
    if {$place eq {}} {
      incr waiting
      continue
    }
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
  }
  if {!$waiting} {
    break
  }
}
foreach inst $added {
  if {![$inst isPlaced]} {
    error "no placed neighbour for [$inst getName]"
  }
}

# clock, scan enable and chains of the new registers, by location
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# the port at the root of a clock net, through the tree's buffers and inverters
proc clock_root {net} {
  while {![llength [$net getBTerms]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return {}
    }
    set net [$input getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# scan flops of the existing design on leaves of the clk tree
set added_names [lmap inst $added {$inst getName}]
set leaf_flops {}
set root_of [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [lsearch -exact $added_names [$inst getName]] >= 0} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^(BUF|INV|CKINV)} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  if {![dict exists $root_of [$net getName]]} {
    dict set root_of [$net getName] [clock_root $net]
  }
  if {[dict get $root_of [$net getName]] eq $::env(ECO_CLOCK)} {
    lappend leaf_flops $inst
  }
}

proc nearest {inst candidates} {
  set best {}
  set best_distance {}
  foreach candidate $candidates {
    set gap [distance $inst $candidate]
    if {$best eq {} || $gap < $best_distance} {
      set best $candidate
      set best_distance $gap
    }
  }
  return $best
}

foreach iterm $clock_pins {
  set source [nearest [$iterm getInst] $leaf_flops]
  set net [[$source findITerm CLK] getNet]
  $iterm connect $net
  dict set touched [$net getName] 1
  puts $report "clock [[$iterm getInst] getName] from [$net getName] (as [$source getName])"
}

foreach iterm $enable_pins {
  set source [nearest [$iterm getInst] $leaf_flops]
  set net [[$source findITerm SE] getNet]
  $iterm connect $net
  dict set touched [$net getName] 1
}
foreach flop $scan_flops {
  set source [nearest $flop $leaf_flops]
  set net [[$source findITerm SE] getNet]
  [$flop findITerm SE] connect $net
  dict set touched [$net getName] 1
}

# The new flops join the chain hop nearest to them, in a path that starts
# near the hop's source, so the number of chains and their ends stay.
if {[llength $scan_flops]} {
  set middle [lindex $scan_flops 0]
  set target [nearest $middle $leaf_flops]
  set hop [[$target findITerm SI] getNet]
  set order {}
  set left $scan_flops
  set here $target
  while {[llength $left]} {
    set next [nearest $here $left]
    lappend order $next
    set left [lsearch -all -inline -not -exact $left $next]
    set here $next
  }
  set order [lreverse $order]
  [$target findITerm SI] disconnect
  set net $hop
  foreach flop $order {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_scan"]
      [$flop findITerm QN] connect $net
    }
    dict set touched [$net getName] 1
  }
  [$target findITerm SI] connect $net
  dict set touched [$hop getName] 1
  puts $report "scan: [llength $order] flops before [$target getName]"

  # the chains as the flow's stitching report gives them, with the new flops
  set chains [open $::env(ECO_CHAINS_IN)]
  set lines [split [string trimright [read $chains] \n] \n]
  close $chains
  set chain_start 0
  for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {[string match "chain *" $line]} {
      set chain_start $index
    } elseif {[string trim $line] eq [$target getName]} {
      regexp {^chain (\S+) (\S+) (\d+) flops (\S+)$} [lindex $lines $chain_start] -> bit scan_in length scan_out
      set head "chain $bit $scan_in [expr {$length + [llength $order]}] flops $scan_out"
      set lines [lreplace $lines $chain_start $chain_start $head]
      set lines [linsert $lines $index {*}[lmap flop $order {string cat "  " [$flop getName]}]]
      break
    }
  }
  set chains [open $::env(ECO_CHAINS_OUT) w]
  puts $chains [join $lines \n]
  close $chains
}
global_connect

# legalize the new cells alone
set held {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added_names [$inst getName]] >= 0 || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  $inst setPlacementStatus LOCKED
  lappend held $inst
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement

# nets without pins left behind by the sweep
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    dict unset touched $name
    odb::dbNet_destroy $net
  }
}

# route the nets whose pins changed or moved
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts $report "nets rerouted by the patch [dict size $touched]"
global_route -end_incremental
source $::env(ECO_DETAIL_ROUTE_TCL)

puts $report [format "wall time %.0f s" [expr {([clock milliseconds] - $started) / 1000.0}]]
close $report
write_db $::env(ECO_OUT)
