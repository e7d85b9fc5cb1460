set block [ord::get_db_block]
set band [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set buffer [[ord::get_db] findMaster $::env(SCAN_BUFFER)]
set no_end [expr {[info exists ::env(SCAN_NO_END)] ? $::env(SCAN_NO_END) : {}}]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]

# per clock: scan in bus, scan out bus, first bit, number of chains
set stitched 0
foreach {clock in out first count} $::env(SCAN_CHAINS) {
  set flops {}
  foreach register [all_registers -clock $clock -cells] {
    set inst [$block findInst [get_full_name $register]]
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set stripe_band [expr {$y / $band}]
    lappend flops [list $x $stripe_band [expr {$stripe_band % 2 ? -$x : $x}] $inst]
  }
  # stripes of equal count, west to east, each stitched south to north in
  # bands of four rows that run alternately east and west
  set flops [lsort -integer -index 0 $flops]
  set length [expr {int(ceil([llength $flops] / double($count)))}]
  if {$length > $::env(SCAN_MAX_LENGTH)} {
    error "$clock: [llength $flops] flops in $count chains exceed $::env(SCAN_MAX_LENGTH) a chain"
  }

  for {set chain 0} {$chain < $count} {incr chain} {
    set bit [expr {$first + $chain}]
    set stripe [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    set order [lmap flop [lsort -integer -index 1 [lsort -integer -index 2 $stripe]] {lindex $flop 3}]

    # a chain must not end on the first stage of a synchronizer
    set last [lindex $order end]
    foreach pattern $no_end {
      if {[string match $pattern [$last getName]]} {
        set order [linsert [lrange $order 0 end-1] end-1 $last]
        break
      }
    }

    set net [[$block findBTerm "$in\[$bit\]"] getNet]
    foreach flop $order {
      [$flop findITerm SI] connect $net
      set net [[$flop findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_chain${bit}_[$flop getName]"]
        [$flop findITerm QN] connect $net
      }
    }

    # the RTL ties the scan output low, so the tie goes and a buffer beside
    # the last flop drives the port
    set port_net [[$block findBTerm "$out\[$bit\]"] getNet]
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set tie [$iterm getInst]
        $iterm disconnect
        if {[string match TIE* [[$tie getMaster] getName]]} {
          odb::dbInst_destroy $tie
        }
      }
    }
    set drive [odb::dbInst_create $block $buffer "scan_out_buffer$bit"]
    [$drive findITerm A] connect $net
    [$drive findITerm Y] connect $port_net
    set box [[lindex $order end] getBBox]
    $drive setLocation [$box xMin] [$box yMin]
    $drive setPlacementStatus PLACED

    puts $report "chain $bit $in\[$bit\] [llength $order] flops $out\[$bit\]"
    foreach flop $order {
      puts $report "  [$flop getName]"
    }
    incr stitched [llength $order]
  }
}
close $report
global_connect

# every scan flop is on a chain
# Spare flops stay off the chains and are counted apart.
set prefix [expr {[info exists ::env(SPARE_PREFIX)] ? $::env(SPARE_PREFIX) : ""}]
set flops 0
set spares 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    if {$prefix ne "" && [string match ${prefix}* [$inst getName]]} {
      incr spares
      continue
    }
    incr flops
  }
}
if {$flops != $stitched} {
  error "scan: $stitched of $flops flops stitched"
}
puts "scan: $stitched flops in chains"
if {$prefix ne ""} {
  puts "scan: $spares spare flops ($prefix*) left off the chains"
}
