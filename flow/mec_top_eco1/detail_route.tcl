set route_arguments [list -output_drc $::env(ECO_DRC_REPORT) -or_seed 1 -verbose 1]
detailed_route {*}$route_arguments

# rerouted long nets can break the antenna rules again
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  detailed_route {*}$route_arguments
  incr rounds
}
if {![design_is_routed]} {
  error "nets are left unrouted"
}
