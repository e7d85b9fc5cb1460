# power of every register with its data pins held quiet, so that what is
# left is the energy of its clock pin; the rest of sign-off's power stands
# in its instance table
foreach lib $::env(SPLIT_LIBS) {
  read_liberty $lib
}
read_db $::env(SPLIT_ODB)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPLIT_SPEF)] 1]
read_spef $::env(SPLIT_SPEF)
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(SPLIT_PORTS)
namespace eval ::so {}
source $::env(SPLIT_ACTIVITY)

set registers {}
foreach inst [sta::network_leaf_instances] {
  if {[regexp {^(SDF|DFF|ICG)} [get_property $inst ref_name]]} {
    lappend registers $inst
  }
}
foreach inst $registers {
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    if {[get_property $pin direction] eq "output" || [get_property $pin lib_pin_name] in {D SI SE ENA}} {
      sta::set_power_pin_activity $pin 0 0
    }
  }
}
set out [open $::env(SPLIT_OUT) w]
puts $out "instance\tclock_w"
foreach inst $registers {
  puts $out "[string map {\\ {}} [get_full_name $inst]]\t[lindex [sta::instance_power $inst [sta::cmd_scene]] 3]"
}
close $out
puts "SPLIT [llength $registers] registers and clock gates"
