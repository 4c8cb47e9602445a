# Top repair after global routing

# The flow's own repair after global routing (SKIP_INCREMENTAL_REPAIR unset)
# calls repair_timing with its default of 10,000 passes. In run top 9 setup
# repair stalled at -356 ps on scan_out[21] after about 220 passes and ran
# 1,370, and hold repair stalled at -120.7 ps on the reset pipeline's first
# register after about 150 iterations and had run 1,890 (about 50 minutes)
# when it was stopped. This hook runs the same repair with 300 passes, which
# bound the setup repair only: the hold repair counts iterations and ran 795
# in the next run, one for each failing endpoint. Its incremental routes
# accept congestion through pre_global_route.tcl.
# The flow has already propagated the clocks and estimated the wires from the
# global route before this hook.

# Output buffers at their ports (port_buffers.tcl)
source [file join [file dirname [info script]] port_buffers.tcl]

# Slew, capacitance and fanout on the routed wires
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

# Balance the H-tree taps on the global route (htree_rebalance.tcl)
# The balance comes before the timing repair, so that hold is repaired on the
# final clock arrivals. In run top 31 it came after the repair, and sign-off
# found hold at -31.5 ps at FF on 803 endpoints against -16.0 ps on 34 in run
# top 25.
source [file join [file dirname [info script]] htree_rebalance.tcl]

# Delay the clocks of input capture registers that miss setup (capture_skew.tcl)
# On placement wires the worst of them read +9.9 ps after the tree of run top
# 36, against -26.0 ps in its sign-off, so the step waits for the global route.
source [file join [file dirname [info script]] capture_skew.tcl]

# Setup and hold on the routed wires
estimate_parasitics -global_routing
source [file join [file dirname [info script]] size_hold_cells.tcl]
repair_with_scan_margin -max_passes 300

# Size this repair's hold cells down too
# Run top 14's repair here left 2,257 HB4 hold cells at the end, against
# 1,321 after the clock tree stage's sizing.
puts "post_grt_repair: [size_hold_cells] hold cells sized down"

# Repair the slew behind the hold cells
# The hold repair buffers up to the slew limit itself, without the design
# repair's margin. In run top 34 a BUFx2 hold buffer that fed three move-out
# queue registers reached 0.3275 ns at SS on the extracted wires.
estimate_parasitics -global_routing
repair_design_helper

global_route -start_incremental
detailed_placement
global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

