set here $::env(PROJECT)/flow/common
source $here/scan_stitch.tcl
source $::env(PROJECT)/flow/mec_top_lp/scan_ends.tcl

# The spares' script keeps its tables at the global level, where its
# procedures find them.
uplevel #0 [list source $here/spares.tcl]
source $here/flow_checks.tcl
