foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design $::env(FLAT_TOP)

set tiles [get_cells -filter "ref_name == $::env(FLAT_TILE)" *]
if {![llength $tiles]} {
  puts "FAIL no instance of $::env(FLAT_TILE) in $::env(FLAT_TOP)"
  exit 1
}
set tile_names [lmap tile $tiles {get_full_name $tile}]
puts "tiles: $tile_names"

# the top's parasitics, then each tile copy's under its instance
proc read_parasitics {tile_names} {
  read_spef $::env(FLAT_TOP_SPEF)
  foreach name $tile_names {
    read_spef -path $name $::env(FLAT_TILE_SPEF)
  }
}
read_parasitics $tile_names

# constraints as sign-off reads them
set ::env(SIGNOFF_MODE) $::env(FLAT_MODE)
set ::env(SIGNOFF_CORNER) $::env(FLAT_CORNER)
set ::env(SIGNOFF_ROLE) [dict get {SS slow TT typical FF fast} $::env(FLAT_CORNER)]
set ::clock_tree_built 1
source $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# A load that the constraints set after their first timing (the mean clock
# arrival) reaches a net only when its parasitics are read again.
read_parasitics $tile_names

# Port budgets count from the mean arrival over every register of the
# block here, the tiles' included, where the top alone counts its own.
foreach clock [all_clocks] {
  puts [format "mean arrival of %s: %.1f ps" [get_name $clock] [mean_clock_arrival $clock]]
}

set faults {}

# A driver without a load has no wire and is left out, as at sign-off
# (unread inputs, unused SRAM and adder outputs).
proc loaded {name} {
  set driver [get_ports -quiet $name]
  if {![llength $driver]} {
    set driver [get_pins -quiet $name]
  }
  # a name that is not found counts as loaded, so that it fails
  if {![llength $driver]} {
    return 1
  }
  set net [get_nets -quiet -of_objects $driver]
  expr {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0}
}

proc listed {text} {
  lmap line [split $text \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set name
  }
}

proc report_text {file args} {
  {*}$args > $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

# parasitics
set text [report_text $::env(FLAT_OUT)/annotation.rpt report_parasitic_annotation -report_unannotated]
if {[regexp -all {Found \d+} $text] != 2} {
  puts "FAIL cannot read the annotation report"
  exit 1
}
set drivers [listed $text]
set unannotated [lmap name $drivers {
  if {![loaded $name]} continue
  set name
}]
puts "drivers without parasitics: [llength $drivers], [llength $unannotated] of them with a load"
if {[llength $unannotated]} {
  lappend faults "[llength $unannotated] loaded drivers without parasitics, first [lindex $unannotated 0]"
}

# clocks
# A gated clock must pass the ICGs in shift mode too, where scan_en holds
# their test enables high.
# Spare flops, at the top and in every tile copy, have their clock pins
# tied low and belong to no clock by design. Pins of instances whose own
# name starts with FLAT_SPARE_PREFIX are counted and left out, and any
# other register without a clock still fails.
set text [report_text $::env(FLAT_OUT)/unclocked.rpt check_setup -verbose -no_clock]
set prefix [expr {[info exists ::env(FLAT_SPARE_PREFIX)] ? $::env(FLAT_SPARE_PREFIX) : ""}]
set names [listed $text]
set others [lmap name $names {
  if {$prefix ne "" && [string match ${prefix}* [lindex [split $name /] end-1]]} continue
  set name
}]
if {$prefix ne ""} {
  puts "registers without a clock: [expr {[llength $names] - [llength $others]}] pins of spare flops ($prefix*) left out"
  set clocked 0
  foreach cell [all_registers -cells -clock [all_clocks]] {
    if {[string match ${prefix}* [lindex [split [get_full_name $cell] /] end]]} {
      incr clocked
    }
  }
  puts "spare flops with a clock, in use: $clocked"
}
if {[llength $others] || ([string trim $text] ne "" && ![llength $names])} {
  lappend faults "registers without a clock: [lindex [split [string trim $text] \n] 0], first [lindex $others 0]"
}

# unconstrained endpoints
# The check lists an input port that nothing reads (ahb_hwdata[31:16] and
# ahb_htrans[0]), which ends no path and is not counted.
set text [report_text $::env(FLAT_OUT)/unconstrained.rpt check_setup -verbose -unconstrained_endpoints]
set unconstrained {}
set unread {}
foreach name [listed $text] {
  set port [get_ports -quiet $name]
  if {[llength $port] && [get_property $port direction] eq "input" && ![loaded $name]} {
    lappend unread $name
  } else {
    lappend unconstrained $name
  }
}
set count 0
regexp {(\d+) unconstrained endpoints} $text -> count
if {$count != [llength $unconstrained] + [llength $unread]} {
  puts "FAIL cannot read the unconstrained endpoint report"
  exit 1
}
puts "unconstrained endpoints: [llength $unconstrained], unread inputs: [llength $unread]"
if {[llength $unconstrained]} {
  lappend faults "[llength $unconstrained] unconstrained endpoints, first [lindex $unconstrained 0]"
}

# slack
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "setup: worst %.1f ps, total negative %.1f ps" $setup [total_negative_slack -max]]
puts [format "hold: worst %.1f ps, total negative %.1f ps" $hold [total_negative_slack -min]]
if {$setup < 0} {
  lappend faults [format "setup slack %.1f ps" $setup]
}
if {$hold < 0} {
  lappend faults [format "hold slack %.1f ps" $hold]
}
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1 > $::env(FLAT_OUT)/setup.rpt
report_checks -path_delay min -fields {slew cap fanout} -digits 1 > $::env(FLAT_OUT)/hold.rpt

# paths inside the tiles and across their edge
set inside {}
foreach register [all_registers] {
  if {[lindex [split [get_full_name $register] /] 0] in $tile_names} {
    lappend inside $register
  }
}
set inputs [get_pins -of_objects $tiles -filter "direction == input"]
set outputs [get_pins -of_objects $tiles -filter "direction == output"]
foreach {side check} {max setup min hold} {
  foreach {group selection} [list \
      inside [list -from $inside -to $inside] \
      into [list -through $inputs] \
      out_of [list -through $outputs]] {
    puts "\n== $check, [string map {_ { }} $group] the tiles"
    report_checks {*}$selection -path_delay $side -group_path_count 3 -format end
    report_checks {*}$selection -path_delay $side -fields {slew cap fanout} -digits 1 \
      > $::env(FLAT_OUT)/${check}_${group}_tiles.rpt
  }
}

if {[llength $faults]} {
  foreach fault $faults {
    puts "FAIL $fault"
  }
  exit 1
}
puts "PASS flat timing, $::env(FLAT_MODE) at $::env(FLAT_CORNER)"
