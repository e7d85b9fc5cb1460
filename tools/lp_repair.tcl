# Release 2.3's top: the top's repair at global routing, with setup repaired
# up to the level's SETUP_SLACK_MARGIN, since every path group must keep the
# floor for a metal fix. Hold as in hold_repair.tcl.
proc ::repair_timing_helper {args} {
  repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100 \
    -hold_missed_only -verbose {*}$args
}
