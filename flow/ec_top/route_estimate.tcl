# ec_top global route of the placed design

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# Save the placement for the open tools
write_def $results/3_place.def

# Route globally
# The clock nets have no tree yet, so those above 500 sinks are left out
# rather than routed as one huge net each.
source $::env(FASTROUTE_TCL)
global_route -congestion_iterations 30 -allow_congestion -skip_large_fanout_nets 500 \
  -congestion_report_file $reports/ec_top_congestion.rpt
write_guides $results/ec_top_route.guide
write_db $results/3_route_estimate.odb
write_def $results/3_route_estimate.def
