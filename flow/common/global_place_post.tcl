set here [file dirname [info script]]
source $here/scan_stitch.tcl
source $here/flow_checks.tcl
