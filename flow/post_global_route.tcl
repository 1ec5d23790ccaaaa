# a whole route after the repairs
# the repairs route their nets incrementally, which left one track of overflow at an end of
# the score table; routing every net again clears it before the detailed route
global_route -congestion_iterations 30 -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt -verbose
write_guides $::env(RESULTS_DIR)/route.guide
