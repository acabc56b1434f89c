# the start of the route stage, for the wall times that flow/detail_route.tcl prints
set ::dint_route_start [clock seconds]
