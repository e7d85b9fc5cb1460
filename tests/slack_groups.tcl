foreach lib $::env(SLACK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(SLACK_NETLIST)
link_design $::env(SLACK_TOP)

if {[catch {read_spef $::env(SLACK_SPEF)} message]} {
  puts "FAIL cannot read $::env(SLACK_SPEF): $message"
  exit 1
}

set ::env(SIGNOFF_MODE) $::env(SLACK_MODE)
set ::env(SIGNOFF_CORNER) $::env(SLACK_CORNER)
set ::env(SIGNOFF_ROLE) [dict get {SS slow FF fast} $::env(SLACK_CORNER)]
set ::clock_tree_built 1
source $::env(SLACK_SDC)
set_propagated_clock [all_clocks]

# parasitics
# A driver without a load has no wire and is left out, as at sign-off
# (spare cell outputs, unused adder outputs).
proc loaded {name} {
  set driver [get_ports -quiet $name]
  if {![llength $driver]} {
    set driver [get_pins -quiet $name]
  }
  # a name that is not found counts as loaded, so that it fails
  if {![llength $driver]} {
    return 1
  }
  # the net of an open output reads as NULL
  set net [get_nets -quiet -of_objects $driver]
  if {![llength $net] || $net eq "NULL"} {
    return 0
  }
  expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0}
}

with_output_to_variable text { report_parasitic_annotation -report_unannotated }
if {[regexp -all {Found \d+} $text] != 2} {
  puts "FAIL cannot read the annotation report"
  exit 1
}
set unannotated {}
foreach line [split $text \n] {
  if {[regexp {^\s+(\S+)$} $line -> name] && [loaded $name]} {
    lappend unannotated $name
  }
}
if {[llength $unannotated]} {
  puts "FAIL [llength $unannotated] loaded drivers without parasitics from $::env(SLACK_SPEF), first [lindex $unannotated 0]"
  exit 1
}

# worst path to every timed endpoint
# The count bounds the paths of each path group by the number of endpoints,
# so that no endpoint is cut off. Scan inputs are timed in functional mode
# too, so a scan flop counts twice.
set worst {}
set paths [find_timing_paths -path_delay max -group_path_count [expr {[sta::endpoint_count] + 1}] -endpoint_path_count 1]
foreach path $paths {
  set end [get_property $path endpoint]
  set name [get_full_name $end]
  set slack [get_property $path slack]
  if {![dict exists $worst $name] || $slack < [lindex [dict get $worst $name] 0]} {
    set kind [expr {[$end is_top_level_port] ? "ports" : "cells"}]
    dict set worst $name [list $slack $kind [get_full_name [get_property $path startpoint]]]
  }
}
if {![dict size $worst]} {
  puts "FAIL no timed setup endpoint"
  exit 1
}

# groups
# A register or macro pin is matched by its instance's name, a port by its
# own. Each endpoint goes to the first group that matches it, and to other
# where none does.
set limit $::env(SLACK_LIMIT)
set groups {}
set members {}
set claims {}
set matches {}
foreach {label kind patterns} $::env(SLACK_GROUPS) {
  lappend groups $label
  dict set members $label {}
  foreach pattern $patterns {
    dict set claims [list $label $pattern] 0
    dict set matches [list $label $pattern] 0
  }
}
lappend groups other
dict set members other {}

dict for {name figures} $worst {
  lassign $figures slack kind start
  set match $name
  if {$kind eq "cells"} {
    set match [string range $name 0 [expr {[string last / $name] - 1}]]
  }
  set owner other
  foreach {label group_kind patterns} $::env(SLACK_GROUPS) {
    if {$group_kind ne $kind} continue
    foreach pattern $patterns {
      if {[string match $pattern $match]} {
        dict incr matches [list $label $pattern]
        if {$owner eq "other"} {
          set owner $label
          dict incr claims [list $label $pattern]
        }
      }
    }
  }
  dict lappend members $owner $name
}

set faults {}
dict for {key count} $claims {
  lassign $key label pattern
  if {![dict get $matches $key]} {
    lappend faults "pattern $pattern of group $label matches no endpoint"
  } elseif {!$count} {
    lappend faults "pattern $pattern of group $label matches only endpoints of groups above it"
  }
}

# table
set rows {}
foreach label $groups {
  set names [dict get $members $label]
  set under 0
  set low ""
  foreach name $names {
    set slack [lindex [dict get $worst $name] 0]
    if {$slack < $limit} {
      incr under
    }
    if {$low eq "" || $slack < [lindex [dict get $worst $low] 0]} {
      set low $name
    }
  }
  if {$low eq ""} {
    lappend rows [list $label 0 0 Inf - -]
  } else {
    lassign [dict get $worst $low] slack kind start
    lappend rows [list $label [llength $names] $under $slack $start $low]
  }
}
set rows [lsort -real -index 3 $rows]

puts "\nsetup slack by group, $::env(SLACK_TOP), $::env(SLACK_MODE) at $::env(SLACK_CORNER), $::env(SLACK_SPEF)"
puts [format "%-28s %9s %9s %9s  %s" group endpoints "< $limit ps" "worst ps" "startpoint of the worst path"]
set total 0
set total_under 0
set groups_under 0
foreach row $rows {
  lassign $row label count under slack start
  incr total $count
  incr total_under $under
  if {$count && $slack < $limit} {
    incr groups_under
  }
  set shown [expr {$count ? [format %.1f $slack] : "-"}]
  puts [format "%-28s %9d %9d %9s  %s" $label $count $under $shown $start]
}
puts [format "%-28s %9d %9d %9.1f" total $total $total_under [lindex $rows 0 3]]
foreach row $rows {
  lassign $row label count under slack start end
  if {$count && $slack < $limit} {
    puts "worst endpoint of $label: $end"
  }
}
puts "groups under $limit ps: $groups_under"

# the groups against every timed endpoint and the level's worst slack
if {$total != [dict size $worst]} {
  lappend faults "groups hold $total endpoints of [dict size $worst]"
}
if {abs([lindex $rows 0 3] - [worst_slack -max]) > 0.05} {
  lappend faults [format "worst slack of the groups %.1f ps, of the level %.1f ps" [lindex $rows 0 3] [worst_slack -max]]
}

if {[llength $faults]} {
  foreach fault $faults {
    puts "FAIL $fault"
  }
  exit 1
}
