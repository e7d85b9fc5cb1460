if {[info exists ::env(FLAT_TOP)]} {
  # the flat reference, loaded and judged as make flat-timing does
  source [file join [file dirname [info script]] flat_timing.tcl]
} else {
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(CHECK_NETLIST)
  link_design chip

  # abstract and timing model must agree on the pins
  set block [get_cells -filter "ref_name == $::env(CHECK_BLOCK)" *]
  if {[llength $block] != 1} {
    puts "FAIL the wrapper holds no single $::env(CHECK_BLOCK)"
    exit 1
  }
  set model_pins [lsort [lmap pin [get_lib_pins -of_objects [get_lib_cells */$::env(CHECK_BLOCK)]] {get_name $pin}]]
  set wrapper_ports [lsort [lmap port [get_ports *] {get_name $port}]]
  set unmatched [concat \
    [lmap name $model_pins {if {$name in $wrapper_ports} continue; set name}] \
    [lmap name $wrapper_ports {if {$name in $model_pins} continue; set name}]]
  if {[llength $unmatched]} {
    puts "FAIL [llength $unmatched] pins differ between abstract and timing model, first [lindex $unmatched 0]"
    exit 1
  }

  # the constraints must name nothing inside the block
  set channel [open $::env(CHECK_SDC)]
  set text [read $channel]
  close $channel
  foreach line [split $text \n] {
    if {[regexp {^\s*source\s|-reference_pin|get_(pins|cells|nets)\s|mean_arrival} $line]} {
      puts "FAIL the constraints do not stand alone: $line"
      exit 1
    }
  }
  if {[catch {read_sdc $::env(CHECK_SDC)} message]} {
    puts "FAIL the constraints do not read: $message"
    exit 1
  }
  puts "PASS the block loads as a macro with its own constraints"
}

# worst slack and arrival at every port, both ways
set channel [open $::env(CHECK_FIGURES) w]
set count 0
set data_inputs [all_inputs -no_clocks]
foreach port [get_ports *] {
  set kind [get_property $port direction]
  if {$kind eq "input" && $port ni $data_inputs} {
    set kind clock
  }
  set figures [list [get_name $port] $kind]
  foreach name {slack_max slack_min arrival_max arrival_min} {
    set value [get_property $port $name]
    lappend figures [expr {[string is double -strict $value] ? [format %.3f $value] : "-"}]
  }
  puts $channel [join $figures " "]
  incr count
}
close $channel
puts "ports written: $count"
