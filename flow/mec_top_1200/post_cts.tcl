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

# late leaves
# At 1.2 GHz the tree clocks two groups of registers well before the mean
# arrival of the top's registers at FF, where 1.0 had them within 3 ps: the
# DDC output registers by about 15 ps, whose output budgets count from that
# mean (about 1,000 hold buffers), and the power accumulators by about
# 30 ps, ahead of the snapshot registers that copy them (about 800). Each
# leaf that clocks registers of one group alone gets one more buffer of its
# own size. The outputs keep over 200 ps of setup and their paths from the
# tiles over 40 ps of hold, and the accumulators' own loop is unchanged.
# The ADC capture registers stay as they are, since a later capture moved
# their misses to the alignment stage behind them.
# (the database escapes the brackets of the names)
set late_groups {{^u_outstage\.} {^u_acc\.g_group\S*\.g_power\.g_word\S*\.power_value}}
set delayed 0
set registers 0
set mixed 0
set roots [list [$block findNet clk]]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  # a spare gate's output is open, and it clocks nothing
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated ne "NULL"} {
    lappend roots $gated
  }
}
set leaves {}
foreach root $roots {
  lappend leaves {*}[clock_leaves $root]
}
foreach leaf $leaves {
  set groups {}
  set others 0
  foreach iterm [$leaf getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    set name [[$iterm getInst] getName]
    set found 0
    foreach pattern $late_groups {
      if {[regexp $pattern $name]} {
        dict incr groups $pattern
        set found 1
      }
    }
    if {!$found} {
      incr others
    }
  }
  if {[dict size $groups] == 0} {
    continue
  }
  set count [tcl::mathop::+ {*}[dict values $groups]]
  if {$others > 0 || [dict size $groups] > 1} {
    incr mixed $count
    continue
  }
  set driver [[$leaf getFirstOutput] getInst]
  insert_buffer -net [$leaf getName] -buffer_cell [[$driver getMaster] getName] \
    -buffer_name late_leaf_delay$delayed -net_name late_leaf$delayed
  incr delayed
  incr registers $count
}
puts "late leaves: $registers registers delayed on $delayed leaves, $mixed on leaves shared with other registers"

source $::env(PROJECT)/flow/mec_top/post_cts.tcl
