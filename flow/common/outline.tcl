foreach lef $::env(OUTLINE_LEFS) {
  read_lef $lef
}
read_verilog $::env(OUTLINE_NETLIST)
link_design $::env(OUTLINE_TOP)

# cell area, with every flop at the size of the scan flop that replaces it
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set area 0.0
set flops 0
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    incr flops
  }
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  incr cells
}

# core at the given utilization, die twice as tall as wide; the core width
# is a whole number of rows' height, so both sides fall on the site grid
set utilization $::env(OUTLINE_UTILIZATION)
set margin $::env(OUTLINE_MARGIN)
set row 0.27
set core [expr {$area / $utilization}]
set width [expr {(6 * $margin + sqrt(4 * $margin * $margin + 8 * $core)) / 4 - 2 * $margin}]
set width [expr {round($width / $row) * $row}]
set height [expr {2 * $width + 2 * $margin}]
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]

puts [format "cells %d, flops %d, area at scan size %.1f um2" $cells $flops $area]
puts [format "core %.2f x %.2f um, utilization %.1f%%" $width $height [expr {100 * $area / ($width * $height)}]]
puts [format "export DIE_AREA = 0 0 %.2f %.2f" $die_width $die_height]
puts [format "export CORE_AREA = %.2f %.2f %.2f %.2f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
