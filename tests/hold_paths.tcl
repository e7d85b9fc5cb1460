foreach lib $::env(HOLD_LIBS) {
  read_liberty $lib
}
read_db $::env(HOLD_ODB)
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
source $::env(HOLD_RC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_worst_slack -min

# clock path of a register pin, the driving cells from the root down
proc clock_path {iterm} {
  set path {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set path [linsert $path 0 $inst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return $path
}

proc output_pin {inst} {
  set output [[$inst getMaster] findMTerm Y]
  if {$output eq "NULL"} {
    set output [[$inst getMaster] findMTerm GCLK]
  }
  get_pins [$inst getName]/[$output getName]
}

set block [ord::get_db_block]
set out [open $::env(HOLD_OUT) w]
puts $out "end\tstart\tslack\tlaunch_min\tlaunch_max\tcapture_min\tcapture_max\tcommon_min\tcommon_max\tshared\tlaunch_depth\tcapture_depth\tarrival\trequired"
set paths [find_timing_paths -path_delay min -slack_max $::env(HOLD_BELOW) -group_path_count 1000000 -endpoint_path_count 1]
puts "ends under $::env(HOLD_BELOW) ps: [llength $paths]"
foreach pe $paths {
  set end [get_property $pe endpoint]
  set start [get_property $pe startpoint]
  set endname [get_full_name $end]
  set startname [get_full_name $start]
  set capture_pin [get_property $pe endpoint_clock_pin]
  foreach name {lmin lmax cmin cmax kmin kmax} {
    set $name NA
  }
  set shared 0
  set ld 0
  set cd 0
  if {$capture_pin ne ""} {
    set cmin [get_property $capture_pin arrival_min_rise]
    set cmax [get_property $capture_pin arrival_max_rise]
  }

  # launch clock pin of a register start
  set launch_pin ""
  if {[string match */* $startname]} {
    set inst [get_property [get_cells -of_objects $start] full_name]
    set launch_pin [get_pins -quiet $inst/CLK]
    if {$launch_pin eq ""} { set launch_pin [get_pins -quiet $inst/wclk] }
  }
  if {$launch_pin ne ""} {
    set lmin [get_property $launch_pin arrival_min_rise]
    set lmax [get_property $launch_pin arrival_max_rise]
  }
  if {$launch_pin ne "" && $capture_pin ne ""} {
    set lpath [clock_path [$block findITerm [get_full_name $launch_pin]]]
    set cpath [clock_path [$block findITerm [get_full_name $capture_pin]]]
    set ld [llength $lpath]
    set cd [llength $cpath]
    set common ""
    foreach a $lpath b $cpath {
      if {$a ne $b || $a eq ""} { break }
      set common $a
      incr shared
    }
    if {$common ne ""} {
      set cp [output_pin $common]
      set kmin [get_property $cp arrival_min_rise]
      set kmax [get_property $cp arrival_max_rise]
    }
  }
  puts $out [join [list $endname $startname [get_property $pe slack] $lmin $lmax $cmin $cmax $kmin $kmax $shared $ld $cd [get_property $pe arrival] [get_property $pe required]] "\t"]
}
close $out
