# every flop becomes its scan twin of the same drive and threshold, with the
# same name and data pins; scan in stays open until the chains are stitched
set block [ord::get_db_block]
set db [ord::get_db]
set enable [[$block findBTerm $::env(SCAN_ENABLE)] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $enable
  incr swapped
}

# a register type without a scan twin would leave a hole in the chains;
# macros (SRAMs, hardened tiles) bring their own test access
foreach register [all_registers -cells] {
  set cell [get_property $register ref_name]
  if {![string match SDFH* $cell] && ![[$db findMaster $cell] isBlock]} {
    error "[get_full_name $register] ($cell) has no scan twin"
  }
}
puts "scan: $swapped flops swapped"
