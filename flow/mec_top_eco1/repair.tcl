set started [clock milliseconds]
read_db $::env(ECO_IN)
set block [ord::get_db_block]
set report [open $::env(ECO_REPORT) w]

define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $lib
}
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(ECO_RC)
set_propagated_clock [all_clocks]

# parasitics of the routed wires, read for each corner
proc extract {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc slack_line {label} {
  set line "$label:"
  foreach corner {slow fast} {
    append line [format " %s setup %.1f ps, hold %.1f ps;" $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
  return $line
}

# hold ends under the flow's margin at FF
proc ends_under_margin {} {
  set count 0
  sta::redirect_string_begin
  report_checks -path_delay min -corner fast -slack_max $::env(HOLD_SLACK_MARGIN) \
    -group_path_count 100000 -endpoint_path_count 1 -format end
  foreach line [split [sta::redirect_string_end] \n] {
    if {[regexp {\((MET|VIOLATED)\)\s*$} $line]} {
      incr count
    }
  }
  return $count
}

extract $::env(ECO_SPEF)
set label [expr {[info exists ::env(ECO_MEASURE_ONLY)] ? "before the ECO" : "after the patch"}]
puts $report "[slack_line $label] hold ends under $::env(HOLD_SLACK_MARGIN) ps at FF: [ends_under_margin]"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
if {[info exists ::env(ECO_MEASURE_ONLY)]} {
  close $report
  exit
}

# Every end under the flow's margins is repaired, touched by the patch or
# not, since a new sink moves its leaf's other sinks and the router moves
# neighbouring wires.
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}
set before [net_pins]
set old_insts [dict create]
foreach inst [$block getInsts] {
  dict set old_insts [$inst getName] [$inst getMaster]
}

source $::env(ECO_ROUTING_TCL)
global_route -start_incremental
source $::env(ECO_REPAIR_TCL)
repair_timing_helper

# legalize what the repair added or resized, the rest held in place
set held {}
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $old_insts $name] || [dict get $old_insts $name] ne [$inst getMaster]} {
    lappend changed_cells $name
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement
puts $report "cells added or resized by the repair [llength $changed_cells]"

set after [net_pins]
set touched 0
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
    continue
  }
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr touched
}
puts $report "nets rerouted by the repair $touched"
global_route -end_incremental
source $::env(ECO_DETAIL_ROUTE_TCL)

extract $::env(ECO_SPEF)
puts $report "[slack_line "after the repair"] hold ends under $::env(HOLD_SLACK_MARGIN) ps at FF: [ends_under_margin]"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
puts $report [format "wall time %.0f s" [expr {([clock milliseconds] - $started) / 1000.0}]]
close $report
write_db $::env(ECO_OUT)
