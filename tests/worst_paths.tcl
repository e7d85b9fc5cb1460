# the ten worst setup or hold paths of a level, or of the block flat, with
# the share of cells, wires and clock skew in each
foreach lib $::env(WORST_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(WORST_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(WORST_TOP)

# parasitics of the level, and of each tile copy when the block is flat
read_spef $::env(WORST_SPEF)
if {[info exists ::env(WORST_TILE_SPEF)]} {
  foreach tile [get_cells -filter "ref_name == mec_tile" *] {
    read_spef -path [get_full_name $tile] $::env(WORST_TILE_SPEF)
  }
}

set ::env(SIGNOFF_MODE) $::env(WORST_MODE)
set ::env(SIGNOFF_CORNER) $::env(WORST_CORNER)
set ::env(SIGNOFF_ROLE) [dict get {SS slow FF fast} $::env(WORST_CORNER)]
set ::clock_tree_built 1
source $::env(WORST_SDC)
set_propagated_clock [all_clocks]

set side [dict get {setup max hold min} $::env(WORST_CHECK)]
puts [format "%-8s %-58s %-58s %5s %6s %6s %6s" slack startpoint endpoint cells cell wire skew]
# the ten worst ends over every path group
set paths [find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
set paths [lrange [lsort -command {apply {{a b} {
  expr {[get_property $a slack] < [get_property $b slack] ? -1 : [get_property $a slack] > [get_property $b slack]}
}}} $paths] 0 9]
foreach path $paths {
  set points [get_property $path points]
  set cells 0
  set cell_delay 0.0
  set wire_delay 0.0
  set previous ""
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne ""} {
      set step [expr {$arrival - $previous}]
      if {[get_property $pin direction] eq "output"} {
        incr cells
        set cell_delay [expr {$cell_delay + $step}]
      } else {
        set wire_delay [expr {$wire_delay + $step}]
      }
    }
    set previous $arrival
  }

  # skew from the launch and capture clock pins, where both are registers
  set skew NA
  set start [get_property $path startpoint]
  set capture [get_property $path endpoint_clock_pin]
  if {$capture ne "" && [string match */* [get_full_name $start]]} {
    set launch [get_pins -quiet [get_full_name [get_cells -of_objects $start]]/CLK]
    if {$launch ne ""} {
      set skew [format %.1f [expr {[get_property $capture arrival_max_rise] - [get_property $launch arrival_max_rise]}]]
    }
  }
  puts [format "%-8.1f %-58s %-58s %5d %6.1f %6.1f %6s" [get_property $path slack] [get_full_name $start] \
    [get_full_name [get_property $path endpoint]] $cells $cell_delay $wire_delay $skew]
}
