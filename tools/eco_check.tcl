# the router's own check of a finished layout, and its wiring check (opens, dead ends,
# rings and joints by metal alone)
detailed_route -check_only -output_drc $::env(ROUTE_DRC_REPORT)
puts "wiring faults: [check_wiring]"
