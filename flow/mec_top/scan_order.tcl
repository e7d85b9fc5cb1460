# scan chains by clock leaf
# The chains were stitched by location before the tree stood, so that
# neighbours in a chain often hang on different leaf buffers, and each such
# hop needs hold buffers for the skew and derate of the branches that the
# two flops do not share. Each chain keeps its flops, its first flop and
# its last flop, and takes the rest leaf by leaf, every leaf's flops in a
# row, the leaves in the order of a walk to the nearest one not yet taken.
set block [ord::get_db_block]

proc flop_point {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc nearest {point candidates} {
  lassign $point x y
  set best ""
  foreach candidate $candidates {
    lassign [lindex $candidate 0] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < $closest} {
      set best $candidate
      set closest $distance
    }
  }
  return $best
}

# the flop whose scan input a net drives, through a buffer if need be
proc next_flop {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set flop [next_flop [[$inst findITerm Y] getNet]]
      if {$flop ne ""} {
        return $flop
      }
    }
  }
  return ""
}

# chains as they stand in the netlist, from their scan input ports
set chains_file $::env(REPORTS_DIR)/scan_chains.txt
set chains {}
set in [open $chains_file]
while {[gets $in line] >= 0} {
  if {[regexp {^chain (\S+) (\S+) (\d+) flops (\S+)} $line -> bit scan_in length scan_out]} {
    lappend chains [list $bit $scan_in $length $scan_out]
    set members($bit) {}
    set flop [next_flop [[$block findBTerm $scan_in] getNet]]
    while {$flop ne ""} {
      lappend members($bit) $flop
      if {[llength $members($bit)] > $length} {
        error "scan chain $bit: more than $length flops from $scan_in"
      }
      set flop [next_flop [[$flop findITerm QN] getNet]]
    }
    if {[llength $members($bit)] != $length} {
      error "scan chain $bit: [llength $members($bit)] flops from $scan_in, $length in $chains_file"
    }
  }
}
close $in

set hops_before 0
set hops_after 0
set report [open $chains_file w]
foreach chain $chains {
  lassign $chain bit scan_in length scan_out
  set order $members($bit)
  set first [lindex $order 0]
  set last [lindex $order end]

  # leaf net of each flop in between
  set leaves [dict create]
  foreach flop [lrange $order 1 end-1] {
    dict lappend leaves [[$flop findITerm CLK] getNet] $flop
  }
  foreach previous [lrange $order 0 end-1] next [lrange $order 1 end] {
    if {[[$previous findITerm CLK] getNet] ne [[$next findITerm CLK] getNet]} {
      incr hops_before
    }
  }

  set groups {}
  dict for {net flops} $leaves {
    set sx 0
    set sy 0
    foreach flop $flops {
      lassign [flop_point $flop] x y
      incr sx $x
      incr sy $y
    }
    set count [llength $flops]
    lappend groups [list [list [expr {$sx / $count}] [expr {$sy / $count}]] $net $flops]
  }

  # leaf order, starting at the first flop
  set point [flop_point $first]
  set new [list $first]
  while {[llength $groups]} {
    set group [nearest $point $groups]
    set groups [lsearch -all -inline -not -exact $groups $group]
    set flops [lmap flop [lindex $group 2] {list [flop_point $flop] $flop}]
    while {[llength $flops]} {
      set flop [nearest $point $flops]
      set flops [lsearch -all -inline -not -exact $flops $flop]
      lappend new [lindex $flop 1]
      set point [lindex $flop 0]
    }
  }
  lappend new $last
  if {[llength $new] != [llength $order]} {
    error "scan chain $bit: [llength $new] flops after reordering, [llength $order] before"
  }

  # stitch again in the new order
  set net [[$first findITerm QN] getNet]
  foreach flop [lrange $new 1 end] {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $net
    set net [[$flop findITerm QN] getNet]
  }
  foreach previous [lrange $new 0 end-1] next [lrange $new 1 end] {
    if {[[$previous findITerm CLK] getNet] ne [[$next findITerm CLK] getNet]} {
      incr hops_after
    }
  }

  puts $report "chain $bit $scan_in $length flops $scan_out"
  foreach flop $new {
    puts $report "  [$flop getName]"
  }
}
close $report
puts "scan: hops between leaf nets $hops_before before reordering, $hops_after after"
