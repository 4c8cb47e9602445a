# Top repair after global routing

# The flow's own repair after global routing (SKIP_INCREMENTAL_REPAIR unset)
# reroutes the changed nets with global_route -end_incremental, which drops
# -allow_congestion. With overflow left, the router then adds every net that
# crosses an overflowing gcell to the nets to reroute, up to 31 times with 50
# rip-up rounds each, and stops the stage with GRT-0232 (run top 9 spent 27
# minutes in it before it was stopped). This hook repeats the same repair
# with congestion allowed and ten rounds for each incremental route.
# The flow has already propagated the clocks and estimated the wires from the
# global route before this hook.

# The resizer reroutes the nets that it changes through the same incremental
# router, which keeps the last call's settings. The flow's own incremental
# call before this hook (around its power recovery) cleared them.
grt::set_allow_congestion 1
grt::set_congestion_iterations 10

proc incremental_route {report} {
    global_route -end_incremental -allow_congestion -congestion_iterations 10 \
        -congestion_report_file $::env(REPORTS_DIR)/$report
}

# Slew, capacitance and fanout on the routed wires
repair_design_helper
global_route -start_incremental
detailed_placement
incremental_route congestion_post_repair_design.rpt

# Setup and hold on the routed wires
estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
detailed_placement
incremental_route congestion_post_repair_timing.rpt
estimate_parasitics -global_routing
