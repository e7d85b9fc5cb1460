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
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
write_spef $::env(ECO_SPEF)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}

set line "$::env(ECO_LABEL):"
foreach corner {slow fast} {
  append line [format " %s setup %.1f ps, hold %.1f ps;" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
puts $report $line

# slack at the patch's points: the routed nets that it reads, at their
# drivers, and the register pins that it drives
proc pin_slack {pin corner kind} {
  set pin [regsub -all {([][])} $pin {\\\1}]
  set value [get_property [get_pins $pin] [expr {$kind eq "max" ? "slack_max" : "slack_min"}]]
  if {$value eq "" || $value eq "INF" || abs($value) > 1e6} {
    return "-"
  }
  return [format %.1f $value]
}

set points [open $::env(ECO_POINTS)]
while {[gets $points line] >= 0} {
  lassign $line kind name
  if {$kind eq "net"} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      puts $report "point $name missing"
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      puts $report "point $name undriven"
      continue
    }
    set pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
  } else {
    set pin $name
  }
  set fanout [expr {$kind eq "net" ? [llength [[$block findNet $name] getITerms]] - 1 : "-"}]
  puts $report [format "point %-12s %-48s setup SS %8s  hold FF %8s  loads %s" $kind $pin \
    [pin_slack $pin slow max] [pin_slack $pin fast min] $fanout]
}
close $points

# slew and capacitance over the libraries' limits
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set text [string trim [sta::redirect_string_end]]
puts $report "slew and capacitance over the limits: [expr {$text eq "" ? "none" : "\n$text"}]"

# ends that miss, and the worst path of each kind
foreach {kind corner} {max slow min fast min slow} {
  sta::redirect_string_begin
  report_checks -path_delay $kind -corner $corner -slack_max 0 -group_path_count 40 -endpoint_path_count 1 -format end
  puts $report "ends under zero, $kind at $corner:"
  puts $report [string trim [sta::redirect_string_end]]
}
report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 1
report_checks -path_delay min -corner fast -fields {fanout cap slew} -digits 1

# the paths of the patch's own ends that miss
foreach {kind corner} {max slow min fast min slow} {
  foreach path [find_timing_paths -path_delay $kind -corner $corner -slack_max 0 -group_path_count 12 -endpoint_path_count 1] {
    report_checks -path_delay $kind -corner $corner -to [get_property $path endpoint] -fields {fanout cap slew} -digits 1
  }
}
close $report
