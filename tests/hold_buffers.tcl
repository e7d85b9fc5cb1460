# hold buffers of a layout by the pin at the end of their chain
read_db $::env(HOLD_ODB)
set block [ord::get_db_block]

proc is_hold {inst} {
  string match hold* [$inst getName]
}

proc end_class {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  if {[string match fakeregfile* $master]} {
    return "SRAM input"
  }
  if {[[$inst getMaster] isBlock]} {
    return "tile input"
  }
  if {$pin eq "SI"} {
    return "scan input (SI)"
  }
  if {$pin eq "SE"} {
    return "scan enable (SE)"
  }
  if {$pin eq "D"} {
    if {[string match "u_feeder.capture*" [$inst getName]]} {
      return "flop D, ADC capture"
    }
    return "flop D, other"
  }
  return "other ($master/$pin)"
}

# follow a buffer's output through further hold buffers to the loads
proc ends_of {inst} {
  set found {}
  set net [[lindex [lmap it [$inst getITerms] {expr {[$it isOutputSignal] ? $it : [continue]}}] 0] getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    # through further hold buffers, and through the buffers and inverters
    # that placement left on the same wire
    if {[is_hold [$iterm getInst]] || [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      lappend found {*}[ends_of [$iterm getInst]]
    } else {
      lappend found [end_class $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend found "output port"
  }
  return $found
}

set total 0
set counts [dict create]
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  incr total
  set classes [lsort -unique [ends_of $inst]]
  set class [expr {[llength $classes] == 1 ? [lindex $classes 0] : "several kinds"}]
  dict incr counts $class
}
puts "hold buffers: $total"
foreach {class count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
  puts [format "  %-28s %6d" $class $count]
}

# the grade's target: fewer hold buffers than the limit
if {[info exists ::env(HOLD_LIMIT)]} {
  if {$total >= $::env(HOLD_LIMIT)} {
    puts "FAIL $total hold buffers, limit under $::env(HOLD_LIMIT)"
    exit 1
  }
  puts "PASS $total hold buffers, under $::env(HOLD_LIMIT)"
}
