# a chain made to end on a synchronizer's first stage, which the guard of
# the stitch and the reorder must stop on
read_db $::env(FAULT_ODB)
set block [ord::get_db_block]

proc next_flop {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  return ""
}

# chains from their scan inputs
set chains {}
foreach {clock in out first count} $::env(SCAN_CHAINS) {
  for {set bit $first} {$bit < $first + $count} {incr bit} {
    set order {}
    set flop [next_flop [[$block findBTerm "$in\[$bit\]"] getNet]]
    while {$flop ne ""} {
      lappend order $flop
      set flop [next_flop [[$flop findITerm QN] getNet]]
    }
    lappend chains [list $bit $in $out $order]
  }
}

# a first stage other than at its chain's end, by the first pattern that
# finds one
set found ""
foreach pattern $::env(SCAN_NO_END) {
  foreach chain $chains {
    foreach flop [lrange [lindex $chain 3] 0 end-1] {
      if {$found eq "" && [string match $pattern [$flop getName]]} {
        set found [concat $chain [list $flop]]
      }
    }
  }
}
if {$found eq ""} {
  error "no chain holds a synchronizer's first stage"
}
lassign $found bit in out order stage

# the stage taken out of its place and put at the end
set index [lsearch -exact $order $stage]
set previous [expr {$index == 0 ? [[$block findBTerm "$in\[$bit\]"] getNet] : [[[lindex $order $index-1] findITerm QN] getNet]}]
set following [[lindex $order $index+1] findITerm SI]
$following disconnect
$following connect $previous
set last_net [[[lindex $order end] findITerm QN] getNet]
set port_buffer [[[[$block findBTerm "$out\[$bit\]"] getNet] getFirstOutput] getInst]
[$stage findITerm SI] disconnect
[$stage findITerm SI] connect $last_net
[$port_buffer findITerm A] disconnect
[$port_buffer findITerm A] connect [[$stage findITerm QN] getNet]
puts "scan chain $bit now ends on [$stage getName]"

set report [open $::env(FAULT_REPORT) w]
if {[catch {source $::env(PROJECT)/flow/mec_top_lp/scan_ends.tcl} message]} {
  puts $report "PASS the guard stopped: $message"
} else {
  puts $report "FAIL the guard passed a chain that ends on [$stage getName]"
}
close $report
