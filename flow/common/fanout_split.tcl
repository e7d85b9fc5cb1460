# registers over the fanout limit
# A register whose output net has more than 20 loads (the scan input of the
# next register included) keeps the nearest 19 and a buffer takes the rest,
# so that no data or enable register drives more than 20 sinks after
# routing. Hold buffers, which come later, stand in for a load and leave the
# count as it is.
set limit 20
set block [ord::get_db_block]
set split 0
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set loads {}
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        lassign [[$load getInst] getLocation] load_x load_y
        lappend loads [list [expr {abs($load_x - $x) + abs($load_y - $y)}] $load]
      }
    }
    if {[llength $loads] <= $limit} {
      continue
    }

    set far {}
    foreach entry [lrange [lsort -integer -index 0 $loads] [expr {$limit - 1}] end] {
      set load [lindex $entry 1]
      lappend far [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
    }
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $far -buffer_name fanout -net_name fanout
    puts "fanout split: [$inst getName] [[$iterm getMTerm] getName] kept [expr {$limit - 1}] of [llength $loads] loads"
    incr split
  }
}
puts "fanout split: $split register outputs over $limit loads"
