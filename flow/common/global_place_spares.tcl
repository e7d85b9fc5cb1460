set here [file dirname [info script]]
source $here/scan_stitch.tcl

# The spares' script keeps its tables at the global level, where its
# procedures find them.
uplevel #0 [list source $here/spares.tcl]
source $here/flow_checks.tcl
