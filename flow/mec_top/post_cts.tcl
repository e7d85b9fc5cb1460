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

# SRAM clock pins
# Each macro gets a buffer of its own beside its clock pins, driven by the
# net that feeds the nearest leaf buffer, so that it is clocked at the same
# depth as the flops around it. Hung on a leaf net directly, the pins and
# their wire slowed that leaf's edges to 130 ps at TT.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set macros {}
foreach entry $::sram_clock_pins {
  lassign $entry name pin root
  dict lappend macros $name [list $pin $root]
}
set count 0
dict for {name pins} $macros {
  set inst [$block findInst $name]
  lassign [lindex $pins 0] pin root
  set box [[$inst findITerm $pin] getBBox]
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
  # The macro asks about 50 ps of hold on every input at FF, and the flops
  # that drive it stand at the same depth, so its clock is taken from
  # higher up the tree, at least SRAM_CLOCK_LEAD before the leaf buffer's
  # input at SS. Paths into and out of the macros have over 500 ps of setup
  # slack at placement, so the lead costs nothing there.
  lassign [early_feed $leaf $::env(SRAM_CLOCK_LEAD)] feed levels
  set tap_net [tap_branch $feed [$leaf getMaster] sram_clock_tap$count]

  # The buffer stands 2.5 um out from the pin edge, clear of the halo. Of
  # the leaf buffer's size, it gave the macro's clock pins a 150 ps edge at
  # SS, so it is the platform's largest clock-tree buffer.
  set side [expr {[$inst getOrient] eq "MY" ? 1 : -1}]
  set master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
  set buffer [odb::dbInst_create $block $master sram_clock_buffer$count]
  set net [odb::dbNet_create $block sram_clock$count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $tap_net
  [$buffer findITerm Y] connect $net
  foreach entry $pins {
    [$inst findITerm [lindex $entry 0]] connect $net
  }
  set width [$master getWidth]
  $buffer setLocation [expr {$x + $side * int(2.5 * $dbu) - ($side < 0 ? $width : 0)}] $y
  $buffer setPlacementStatus PLACED
  puts [format "%s clocked by %s, %d levels above the leaf %s, %.1f um away" $name [$buffer getName] $levels \
    [$leaf getName] [expr {$nearest / double($dbu)}]]
  incr count
}
global_connect

source $::env(PROJECT)/flow/mec_top/scan_order.tcl

# The platform's hold buffers (HB1xp67 to HB4xp67) fall under the pattern
# that bars its weak cells. They are freed for the repair after the tree
# alone, where most hold is mended, since placement's and global routing's
# repairs would take them as slew buffers too.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7*]
source $::env(PROJECT)/tools/hold_repair.tcl
source $::env(PROJECT)/flow/common/post_cts.tcl
