foreach lef $::env(CLOCK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
read_def $::env(CLOCK_DEF)

# clock path slew limits of the constraints, by clock
set clock_path_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    set words [lsearch -all -inline -not -regexp $args {^-}]
    set limit [lindex $words 0]
    foreach object [lindex $words 1] {
      dict lappend ::clock_path_limits [get_name $object] $limit
    }
  }
  uplevel 1 [list sdc_set_max_transition {*}$args]
}
read_sdc $::env(CLOCK_SDC)

# the timer passes no rising edge through a clock gate whose test enable is
# held high, so the enable stays free in shift mode to keep the gated
# registers clocked. The tree is the same in both modes.
if {$::env(SIGNOFF_MODE) eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

define_process_corner -ext_model_index 0 extracted
extract_parasitics -ext_model_file $::env(CLOCK_RC)
set_propagated_clock [all_clocks]

# tree delays without on-chip variation
unset_timing_derate

report_clock_latency -include_internal_latency -digits 1

# registers on port paths, by clock
# scan_en only sets the mode, and would otherwise count every scan flop
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_name $port] ne "scan_en"} {
    lappend inputs $port
  }
}
set port_cells {}
foreach cell [sta::get_fanout -from $inputs -endpoints_only -only_cells -trace_arcs timing] {
  dict set port_cells [get_full_name $cell] 1
}
foreach cell [sta::get_fanin -to [all_outputs] -startpoints_only -only_cells -trace_arcs timing] {
  dict set port_cells [get_full_name $cell] 1
}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set early {}
  set late {}
  set macros 0
  set sinks [all_registers -clock $clock -clock_pins]
  set unclocked 0
  foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {[catch {expr {abs($arrival) < 1e20}} finite] || !$finite} {
      incr unclocked
    }
  }
  puts "SINKS $name [llength $sinks] $unclocked"
  foreach pin $sinks {
    set cell [get_cells -of_objects $pin]
    if {![dict exists $port_cells [get_full_name $cell]]} {
      continue
    }
    # a block's own insertion delay is not in its pin's arrival
    if {[get_property $cell is_macro]} {
      incr macros
      continue
    }
    lappend early [get_property $pin arrival_min_rise]
    lappend late [get_property $pin arrival_max_rise]
  }
  if {[llength $late]} {
    set low [tcl::mathfunc::min {*}$early]
    set high [tcl::mathfunc::max {*}$late]
    puts [format "PORTS %s %d %.1f %.1f %.1f %d" $name [llength $late] $low $high [expr {$high - $low}] $macros]
  } else {
    puts "PORTS $name 0 0 0 0 $macros"
  }
}

# slew at every pin of each clock network
set worst {}
set over 0
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin]} {
    continue
  }
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  foreach clock [get_property $pin clocks] {
    set name [get_name $clock]
    if {![dict exists $worst $name] || $slew > [lindex [dict get $worst $name] 0]} {
      dict set worst $name [list $slew [get_full_name $pin]]
    }
    if {[dict exists $clock_path_limits $name]} {
      set limit [tcl::mathfunc::min {*}[dict get $clock_path_limits $name]]
      if {$slew > $limit} {
        incr over
        puts [format "OVER %s %s %.1f %s" $name [get_full_name $pin] $slew $limit]
      }
    }
  }
}
dict for {name entry} $worst {
  set limit none
  if {[dict exists $clock_path_limits $name]} {
    set limit [tcl::mathfunc::min {*}[dict get $clock_path_limits $name]]
  }
  puts [format "SLEW %s %.1f %s %s" $name {*}$entry $limit]
}
puts "DONE $over"
