define_corners slow fast
foreach lib $::env(REPORT_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(REPORT_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(REPORT_ODB)
read_sdc $::env(REPORT_SDC)
source $::env(REPORT_RC)
estimate_parasitics -placement

report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_clock_skew

# worst path into each unit
foreach unit $::env(REPORT_UNITS) {
  set ends [get_pins -quiet "${unit}*/D"]
  if {[llength $ends]} {
    puts "\n== $unit"
    report_checks -to $ends -path_delay max -format end
    report_checks -to $ends -path_delay min -format end
  }
}
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 1
