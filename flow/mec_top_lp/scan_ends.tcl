# no chain ends on a synchronizer's first stage
# The last flop of each chain is found from its scan output port, back
# through the port's buffer and any hold buffers, and its name is held to
# SCAN_NO_END.
set block [ord::get_db_block]
set ends 0
foreach {clock in out first count} $::env(SCAN_CHAINS) {
  for {set bit $first} {$bit < $first + $count} {incr bit} {
    set driver [[[$block findBTerm "$out\[$bit\]"] getNet] getFirstOutput]
    while {$driver ne "NULL" && ![string match SDFH* [[[$driver getInst] getMaster] getName]]} {
      set input [[$driver getInst] findITerm A]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        set driver NULL
        break
      }
      set driver [[$input getNet] getFirstOutput]
    }
    if {$driver eq "NULL"} {
      error "scan chain $bit: no scan flop drives $out\[$bit\]"
    }
    set last [[$driver getInst] getName]
    foreach pattern $::env(SCAN_NO_END) {
      if {[string match $pattern $last]} {
        error "scan chain $bit ends on $last, a synchronizer's first stage"
      }
    }
    incr ends
  }
}
puts "scan: $ends chains, none ending on a synchronizer's first stage"
