set block [ord::get_db_block]

# register tree
# Leaf nets of each root's tree, found by walking down its buffers and
# inverters (the tree builder may use the clock inverters CKINVDC); clock
# gates end the walk, so their nets are left out, and so
# are nets behind an odd number of inverters.
proc clock_leaves {root} {
  set leaves {}
  set queue [list [list $root 0]]
  while {[llength $queue]} {
    set queue [lassign $queue next]
    lassign $next net inverted
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(BUF|INV|CKINV)} [$master getName] -> kind]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] [expr {$inverted ^ ($kind ne "BUF")}]]
          }
        }
      } elseif {[string match SDFH* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr registers
      }
    }
    if {$registers && !$inverted} {
      lappend leaves $net
    }
  }
  return $leaves
}

# the net above a leaf buffer whose driver is at least lead ahead of the
# leaf's input at SS, upright, and the number of levels climbed
proc early_feed {leaf lead} {
  set feed [[$leaf findITerm A] getNet]
  set leaf_arrival [get_property [get_pins [$leaf getName]/A] arrival_max_rise]
  set levels 0
  set inverted 0
  while {1} {
    set driver [$feed getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set output [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    if {!$inverted && [get_property $output arrival_max_rise] <= $leaf_arrival - $lead} {
      break
    }
    if {[string match *INV* [[[$driver getInst] getMaster] getName]]} {
      set inverted [expr {!$inverted}]
    }
    set above [[$driver getInst] findITerm A]
    if {$above eq "NULL" || [$above getNet] eq "NULL"} {
      break
    }
    set feed [$above getNet]
    incr levels
  }
  if {$inverted} {
    error "no upright clock net $lead ps ahead of [$leaf getName]"
  }
  list $feed $levels
}

# A tap buffer beside the driver of a tree net takes a new branch, so that
# the branch's wire stays off the tree's own net, where it slowed every
# branch below by about 20 ps.
proc tap_branch {feed master name} {
  set block [ord::get_db_block]
  set tap [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$tap findITerm A] connect $feed
  [$tap findITerm Y] connect $net
  lassign [[[$feed getFirstOutput] getInst] getLocation] x y
  $tap setLocation $x $y
  $tap setPlacementStatus PLACED
  return $net
}

# SRAM clock gates
# Each gate takes a tap on the net that feeds the leaf buffer nearest to its
# macro's clock pins, at least SRAM_CLOCK_LEAD before that buffer's input at
# SS, and drives the pins through a buffer of its own beside them, so the
# macro keeps its lead on the flops around it and its pins keep their edge.
# The gate itself stays where placement put it, between its enable's
# drivers and the macro.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set count 0
foreach entry $::sram_clock_gates {
  lassign $entry name gate_name root gated_name
  set inst [$block findInst $name]
  set gate [$block findInst $gate_name]
  set box [[$inst findITerm rclk] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set leaf ""
  foreach net [clock_leaves [$block findNet $root]] {
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        lassign [[$driver getInst] getLocation] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$leaf eq "" || $distance < $nearest} {
          set leaf [$driver getInst]
          set nearest $distance
        }
      }
    }
  }
  if {$leaf eq ""} {
    error "no register tree found for $name"
  }
  lassign [early_feed $leaf $::env(SRAM_CLOCK_LEAD)] feed levels
  set tap_net [tap_branch $feed [$leaf getMaster] sram_clock_tap$count]
  [$gate findITerm CLK] connect $tap_net

  set side [expr {[$inst getOrient] eq "MY" ? 1 : -1}]
  set master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
  set buffer [odb::dbInst_create $block $master sram_clock_buffer$count]
  set net [odb::dbNet_create $block sram_clock$count]
  $net setSigType CLOCK
  [$block findNet $gated_name] setSigType CLOCK
  [$buffer findITerm A] connect [$block findNet $gated_name]
  [$buffer findITerm Y] connect $net
  foreach pin {rclk wclk} {
    [$inst findITerm $pin] connect $net
  }
  set width [$master getWidth]
  $buffer setLocation [expr {$x + $side * int(2.5 * $dbu) - ($side < 0 ? $width : 0)}] $y
  $buffer setPlacementStatus PLACED
  puts [format "%s clocked by %s behind %s, %d levels above the leaf %s, %.1f um away" $name [$buffer getName] \
    $gate_name $levels [$leaf getName] [expr {$nearest / double($dbu)}]]
  incr count
}

# the register tree, the late leaves, scan order and hold as in 2.1, with no
# SRAM clock pin left for the top's own step
set ::sram_clock_pins {}
source $::env(PROJECT)/flow/mec_top_1200/post_cts.tcl

# the reorder keeps each chain's last flop; held again here
source $::env(PROJECT)/flow/mec_top_lp/scan_ends.tcl
