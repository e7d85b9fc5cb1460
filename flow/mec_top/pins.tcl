source $::env(PROJECT)/flow/common/pins.tcl

set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set die [$block getDieArea]
set south [expr {[$die yMin] / $dbu}]
set north [expr {[$die yMax] / $dbu}]
set west [expr {[$die xMin] / $dbu}]

# places a port on an outer edge straight across from a tile pin
proc face_pin {port tile pin y} {
  set box [[[[ord::get_db_block] findInst $tile] findITerm $pin] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_tech] getDbUnitsPerMicron]}]
  place_pin -pin_name $port -layer M5 -location [list $x $y] -force_to_die_boundary
}

# channel ports
# Each ADC bit enters right below the tile pin that it feeds, and each output
# bit leaves right above the tile pin that drives it, so that capture,
# alignment and output registers of one bit stand in one column.
for {set channel 0} {$channel < 8} {incr channel} {
  set tile u_tile$channel
  for {set bit 0} {$bit < 48} {incr bit} {
    face_pin "adc_data\[[expr {48 * $channel + $bit}]\]" $tile "smp_data\[$bit\]" $south
  }
  face_pin "adc_valid\[$channel\]" $tile smp_valid $south
  for {set bit 0} {$bit < 56} {incr bit} {
    face_pin "ddc_data\[[expr {56 * $channel + $bit}]\]" $tile "out_data\[$bit\]" $north
  }
  face_pin "ddc_valid\[$channel\]" $tile out_valid $north
  for {set chain 0} {$chain < 4} {incr chain} {
    face_pin "scan_in\[[expr {4 * $channel + $chain}]\]" $tile "scan_in\[$chain\]" $south
    face_pin "scan_out\[[expr {4 * $channel + $chain}]\]" $tile "scan_out\[$chain\]" $north
  }
}

# clock and scan enable
# clk enters at the middle of the tile row, in the channel between u_tile3
# and u_tile4, with scan_en four M5 tracks to the east.
set row_west [[[$block findInst u_tile0] getBBox] xMin]
set row_east [[[$block findInst u_tile7] getBBox] xMax]
set middle [expr {($row_west + $row_east) / 2.0 / $dbu}]
place_pin -pin_name clk -layer M5 -location [list $middle $south] -force_to_die_boundary
place_pin -pin_name scan_en -layer M5 -location [list [expr {$middle + 0.192}] $south] -force_to_die_boundary

# top scan chains
# The stitcher splits the top's clk flops into eight stripes of equal count,
# west to east. About seven eighths of them stand in the control block, so
# chains 32 to 38 and the hclk chain 40 start and end over it, and chain 39,
# which takes both strips, at the middle of the tile row.
set chain_x [list 32 6.0 33 8.0 34 10.0 35 12.0 36 14.0 37 16.0 38 18.0 40 20.0 39 [expr {$middle - 2.0}]]
foreach {chain x} $chain_x {
  place_pin -pin_name "scan_in\[$chain\]" -layer M5 -location [list $x $south] -force_to_die_boundary
  place_pin -pin_name "scan_out\[$chain\]" -layer M5 -location [list $x $north] -force_to_die_boundary
}

# west edge
# AHB-Lite, its clock and both resets, south to north, with hclk between
# the address and the write data
set west_ports [concat \
  rst_n ahb_hresetn ahb_hsel [bus_bits ahb_htrans 0 1] ahb_hwrite [bus_bits ahb_hsize 0 2] ahb_hready \
  [bus_bits ahb_haddr 0 11] hclk [bus_bits ahb_hwdata 0 31] \
  [bus_bits ahb_hrdata 0 31] ahb_hreadyout ahb_hresp]
set pitch 0.96
set y [expr {($south + $north) / 2 - $pitch * ([llength $west_ports] - 1) / 2}]
foreach name $west_ports {
  place_pin -pin_name $name -layer M4 -location [list $west $y] -force_to_die_boundary
  set y [expr {$y + $pitch}]
}

foreach port [$block getBTerms] {
  if {[$port getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED}} {
    error "port [$port getName] is not placed"
  }
}
