source /opt/signoff/sdc.tcl

# the flow names no mode and times the functional clock with scan_en left
# free, so that shift paths get hold repair as well
set mode func
set scan_free 1
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
  set scan_free 0
}

# clk
set period [dict get {func 833 shift 10000} $mode]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan enable
if {!$scan_free} {
  # scan_en is low in functional operation and high while the chains shift
  set_case_analysis [dict get {func 0 shift 1} $mode] [get_ports scan_en]
}

# port electrical
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
if {![info exists ::env(TIMING_VIEW)]} {
  # a timing view counts the port drivers into its arcs, the clock's into
  # every one, so the views for the level above are written without them
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 $outputs

# port budgets of 350 ps each way, from the mean clock arrival at the registers
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 350 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 350 $outputs
set_output_delay {*}$outside -min 0 $outputs
