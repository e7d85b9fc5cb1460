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
  set feed ""
  foreach iterm [$leaf getITerms] {
    if {[$iterm isInputSignal]} {
      set feed [$iterm getNet]
    }
  }

  # the buffer stands 2.5 um out from the pin edge, clear of the halo
  set side [expr {[$inst getOrient] eq "MY" ? 1 : -1}]
  set buffer [odb::dbInst_create $block [$leaf getMaster] sram_clock_buffer$count]
  set net [odb::dbNet_create $block sram_clock$count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach entry $pins {
    [$inst findITerm [lindex $entry 0]] connect $net
  }
  set width [[$leaf getMaster] getWidth]
  $buffer setLocation [expr {$x + $side * int(2.5 * $dbu) - ($side < 0 ? $width : 0)}] $y
  $buffer setPlacementStatus PLACED
  puts [format "%s clocked by %s from the net of %s, %.1f um away" $name [$buffer getName] [$leaf getName] \
    [expr {$nearest / double($dbu)}]]
  incr count
}
global_connect

source $::env(PROJECT)/flow/common/post_cts.tcl
