source $::env(PROJECT)/flow/common/pins.tcl

# samples in on the south edge, phase 0 to the west, with the coefficient
# bus, strobes, clock and reset between phases 1 and 2
set south [concat \
  {scan_in[0]} [bus_bits smp_data 0 11] \
  {scan_in[1]} [bus_bits smp_data 12 23] \
  smp_valid blk_start coef_wr [bus_bits coef_addr 0 3] [bus_bits coef_data 0 3] \
  clk rst_n \
  [bus_bits coef_data 4 11] coef_commit scan_en \
  [bus_bits smp_data 24 35] {scan_in[2]} \
  [bus_bits smp_data 36 47] {scan_in[3]}]

# corrected samples out on the north edge above their inputs, with the
# partial sums, which all phases feed, between phases 1 and 2
set north [concat \
  {scan_out[0]} [bus_bits out_data 0 13] \
  {scan_out[1]} [bus_bits out_data 14 27] \
  out_valid psum_valid [bus_bits psum_addr 0 4] [bus_bits psum_data 0 23] \
  [bus_bits out_data 28 41] {scan_out[2]} \
  [bus_bits out_data 42 55] {scan_out[3]}]

spread_pins south M5 $::env(PIN_CORNER) $south
spread_pins north M5 $::env(PIN_CORNER) $north

set ports [llength [[ord::get_db_block] getBTerms]]
set placed [expr {[llength $south] + [llength $north]}]
if {$placed != $ports} {
  error "$placed of $ports ports placed"
}
