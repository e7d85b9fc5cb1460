# one corner a session, since with both loaded the fast view takes the slow
# clock-to-output and hides hold misses at the level above
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}

# A hierarchy can be read from its netlists instead, every copy of the block
# with the block's own parasitics, so that the view sees each block's clock
# net and registers rather than the block's view.
if {[info exists ::env(VIEW_NETLISTS)]} {
  foreach netlist $::env(VIEW_NETLISTS) {
    read_verilog $netlist
  }
  link_design $::env(VIEW_TOP)
  read_spef $::env(VIEW_SPEF)
  set copies [get_cells -filter "ref_name == $::env(VIEW_BLOCK)" *]
  if {![llength $copies]} {
    puts "Error: no copy of $::env(VIEW_BLOCK) in $::env(VIEW_TOP)"
    exit 1
  }
  foreach copy $copies {
    read_spef -path [get_full_name $copy] $::env(VIEW_BLOCK_SPEF)
  }
} else {
  read_db $::env(VIEW_ODB)
  source $::env(VIEW_RC)

  # a routed step has its extracted parasitics beside it, unless others are named
  set spef [file rootname $::env(VIEW_ODB)].spef
  if {[info exists ::env(VIEW_SPEF)]} {
    read_spef $::env(VIEW_SPEF)
  } elseif {[file exists $spef]} {
    read_spef $spef
  } else {
    estimate_parasitics -placement
  }
}
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

if {[info exists ::env(VIEW_LIB)]} {
  write_timing_model -library_name $::env(VIEW_NAME) $::env(VIEW_LIB)
}
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}

# Port budgets are written as numbers from the clock edge at the port, in
# place of the reference register that the constraints name, so that the
# file holds no pin inside the block. The numbers hold for this corner only,
# and leave out the reconvergence credit that a reference register shares
# with the register at the port.
if {[info exists ::env(VIEW_CONSTRAINTS)]} {
  set written $::env(VIEW_CONSTRAINTS).referenced
  write_sdc $written
  set channel [open $written]
  set lines [split [read $channel] \n]
  close $channel

  set converted {}
  set count 0
  foreach line $lines {
    if {[string first -reference_pin $line] < 0} {
      lappend converted $line
      continue
    }
    if {![regexp {^(set_(input|output)_delay) (\S+) (-clock \[get_clocks \{\S+\}\]) -(min|max) (.*)-reference_pin \[get_pins \{(\S+)\}\] (\[get_ports .*\])$} \
        $line -> command direction delay clock side options reference ports]} {
      puts "Error: cannot convert the port budget: $line"
      exit 1
    }
    set pin [get_pins $reference]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      puts "Error: no clock arrival at $reference"
      exit 1
    }

    # an input launches at the reference's arrival, and an output is
    # captured there, late for setup and early for hold
    switch $direction,$side {
      input,max { set delay [expr {$delay + $late}] }
      input,min { set delay [expr {$delay + $early}] }
      output,max { set delay [expr {$delay - $early}] }
      output,min { set delay [expr {$delay - $late}] }
    }
    lappend converted [format "%s %.4f %s -%s %s%s" $command $delay $clock $side $options $ports]
    incr count
  }

  set channel [open $::env(VIEW_CONSTRAINTS) w]
  puts $channel "# port budgets as numbers at this corner, with clock arrivals from the routed block"
  puts -nonewline $channel [join $converted \n]
  close $channel
  file delete $written
  puts "port budgets written as numbers: $count"
}
