source /opt/signoff/sdc.tcl

# the implementation flow names no mode: it times the functional clocks with
# scan_en left free, so that shift paths get hold repair as well
set mode func
set scan_free 1
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
  set scan_free 0
}

# clocks
set clk_period [dict get {func 833 shift 10000} $mode]
set hclk_period [dict get {func 2500 shift 10000} $mode]
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM has a typical view only, so it gets twice the derate of the cells
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# scan enable
if {$scan_free} {
  # scan_en is free in the flow only, and settles within one 10 ns shift
  # cycle as the tester drives it, so its paths get ten clk cycles
  set_multicycle_path 10 -setup -from [get_ports scan_en]
  # the hold check of scan_en stays at its launch edge
  set_multicycle_path 9 -hold -from [get_ports scan_en]
  # the one-period bound on the crossings below would override the
  # multicycle on the way to the AHB slave's hclk flops
  set_max_delay [expr {10 * $clk_period}] -from [get_ports scan_en] -to [get_clocks hclk]
} else {
  # scan_en is low in functional operation and high while the chains shift
  set_case_analysis [dict get {func 0 shift 1} $mode] [get_ports scan_en]
}

# port electrical
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# The flow asks 9 ps more hold of the clk inputs than their budget. Flat
# timing counts the budgets from the mean arrival over every register, the
# tiles' included, which stood 8.8 ps earlier at FF than the mean over the
# top's own registers that the top's sign-off and flow use.
set clk_input_hold [expr {$scan_free ? -9 : 0}]

# clk: adc inputs and ddc outputs
set clk_outside [at_mean_arrival clk]
set_input_delay {*}$clk_outside -max 400 [get_ports {adc_data[*] adc_valid[*]}]
set_input_delay {*}$clk_outside -min $clk_input_hold [get_ports {adc_data[*] adc_valid[*]}]
set_output_delay {*}$clk_outside -max 500 [get_ports {ddc_data[*] ddc_valid[*]}]
set_output_delay {*}$clk_outside -min 0 [get_ports {ddc_data[*] ddc_valid[*]}]

# clk: scan chains 0 to 39
set clk_scan_in [get_ports scan_en]
set clk_scan_out {}
for {set chain 0} {$chain < 40} {incr chain} {
  lappend clk_scan_in [get_ports "scan_in\[$chain\]"]
  lappend clk_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$clk_outside -max 400 $clk_scan_in
set_input_delay {*}$clk_outside -min $clk_input_hold $clk_scan_in
set_output_delay {*}$clk_outside -max 500 $clk_scan_out
set_output_delay {*}$clk_outside -min 0 $clk_scan_out

# hclk: AHB-Lite, with ahb_hresetn timed as an AHB input
set hclk_outside [at_mean_arrival hclk]
set ahb_inputs [get_ports -filter "direction == input" ahb_*]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$hclk_outside -max 1100 $ahb_inputs
set_input_delay {*}$hclk_outside -min 0 $ahb_inputs
set_output_delay {*}$hclk_outside -max 1100 $ahb_outputs
set_output_delay {*}$hclk_outside -min 0 $ahb_outputs

# hclk: scan chain 40
set_input_delay {*}$hclk_outside -max 400 [get_ports {scan_in[40]}]
set_input_delay {*}$hclk_outside -min 0 [get_ports {scan_in[40]}]
set_output_delay {*}$hclk_outside -max 500 [get_ports {scan_out[40]}]
set_output_delay {*}$hclk_outside -min 0 [get_ports {scan_out[40]}]

# reset
# rst_n has no timing of its own: a zero delay on clk only starts its bound
set_input_delay -clock clk 0 [get_ports rst_n]
# rst_n is asynchronous at the pin and feeds only the first stage of its
# two-flop synchronizer, so its wire is bounded to one clk period
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# no hold check on rst_n, which the synchronizer samples at any phase
set_false_path -hold -from [get_ports rst_n]

# crossings
# hclk to clk: the request synchronizer, the held address and write data,
# and the fabric reset-state synchronizer; one clk period lets the held
# payload settle before the synchronized request is seen
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# hclk to clk: no hold check, since every capture waits for a synchronizer
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# clk to hclk: the acknowledge synchronizer, the held read data and
# response, and the synchronizers of the compute reset state and of the
# fabric reset seen by the compute side, bounded alike
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# clk to hclk: no hold check, for the same reason
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
