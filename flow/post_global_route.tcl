# a whole route after the repairs
# the repairs route their nets incrementally, which left one track of overflow at an end of
# the score table; routing every net again clears it before the detailed route
# the detailed route packs Metal2 tighter than the global route's half of its tracks, so the
# guides may use one track in ten more there; with the spares' tie nets, the last reroute left
# one track over on Metal2 beside a TopMetal1 strap's rail vias east of the score table, where
# the broadcast to the southern lanes passes
set_global_routing_layer_adjustment Metal2 0.45
# at 150 MHz the repairs add buffers in the spine, and the last reroute left one Metal3 track
# over at the same place, on an edge that still had free tracks (GRT-9010), so Metal3 too
# gets a twentieth more of its tracks
set_global_routing_layer_adjustment Metal3 0.25
# without the Metal4 rail feeds of release 2.1 the repairs' reroute left one Metal4 track over
# at the same place, on an edge that still had free tracks, so Metal4 gets a twentieth more
set_global_routing_layer_adjustment Metal4 0.05
global_route -congestion_iterations 30 -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt -verbose
write_guides $::env(RESULTS_DIR)/route.guide
