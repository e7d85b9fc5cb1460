set started [clock milliseconds]
read_db $::env(ECO_START)
set block [ord::get_db_block]
set report [open $::env(ECO_REPORT) w]

source $::env(ECO_ROUTING_TCL)
global_route -start_incremental

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  return $net
}

proc find_iterm {instance pin} {
  set inst [[ord::get_db_block] findInst $instance]
  if {$inst eq "NULL"} {
    error "no instance $instance"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "no pin $instance/$pin"
  }
  return $iterm
}

# The spares and their ties are dont_touch. The edits lift it on the cells and
# nets that they change and set it again after them.
set held_cells [dict create]
set held_nets [dict create]
proc lift {iterm} {
  set inst [$iterm getInst]
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    dict set ::held_cells [$inst getName] $inst
  }
  set net [$iterm getNet]
  if {$net ne "NULL" && [$net isDoNotTouch]} {
    $net setDoNotTouch 0
    dict set ::held_nets [$net getName] 1
  }
}

# netlist edits on the spare cells and the changed register inputs; no cell
# is added, removed, moved or resized
set cells_before [llength [$block getInsts]]
set touched [dict create]
set bound 0
set edits [open $::env(ECO_EDITS)]
while {[gets $edits line] >= 0} {
  set words [split $line]
  switch [lindex $words 0] {
    net {
      if {[$block findNet [lindex $words 1]] ne "NULL"} {
        error "net [lindex $words 1] exists already"
      }
      odb::dbNet_create $block [lindex $words 1]
    }
    disconnect {
      lassign $words -> instance pin
      set iterm [find_iterm $instance $pin]
      lift $iterm
      if {[$iterm getNet] ne "NULL"} {
        dict set touched [[$iterm getNet] getName] 1
        $iterm disconnect
      }
    }
    connect {
      lassign $words -> instance pin name
      set iterm [find_iterm $instance $pin]
      lift $iterm
      if {[$iterm getNet] ne "NULL"} {
        error "$instance/$pin is still on [[$iterm getNet] getName]"
      }
      set net [find_net $name]
      $iterm connect $net
      dict set touched [$net getName] 1
    }
    bind {
      incr bound
    }
    default {
      error "cannot read edit: $line"
    }
  }
}
close $edits
dict for {name inst} $held_cells {
  $inst setDoNotTouch 1
}
foreach name [dict keys $held_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    $net setDoNotTouch 1
  }
}
if {[llength [$block getInsts]] != $cells_before} {
  error "the edits changed the number of cells"
}
puts $report "spare cells bound $bound"

# every pin of a touched net is rerouted with it
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts $report "nets rerouted by the patch [dict size $touched]"
set record [open $::env(ECO_TOUCHED) w]
puts $record [join [lsort [dict keys $touched]] \n]
close $record
global_route -end_incremental
source $::env(ECO_DETAIL_ROUTE_TCL)

puts $report [format "wall time %.0f s" [expr {([clock milliseconds] - $started) / 1000.0}]]
close $report
write_db $::env(ECO_OUT)
