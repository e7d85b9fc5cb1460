# Timing repair of the top after the tree and at global routing. Hold
# repair as the flow calls it goes on padding ends that already meet the
# margin, which at global routing took 1,738 buffers for 68 ends that
# missed. Here it mends the ends that miss the margin and no others.
proc ::repair_timing_helper {args} {
  repair_timing -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100 \
    -hold_missed_only -verbose {*}$args
}
