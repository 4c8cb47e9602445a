# Top timing repair after the clock tree

# Split clock leaves that spread too far
# One leaf of the move-out queue's second entry spanned 155 um of the south
# strip with 33 sinks after the tree of run top 25, although the cluster
# diameter is 35 um, and its far registers saw 107.8 ps of clock slew at TT
# in sign-off. The split comes before the balance, which then counts the new
# leaf buffers.
set leaf_span 50.0
source [file join [file dirname [info script]] .. common split_clock_leaves.tcl]

# Spread the large clock buffers (spread_clock_buffers.tcl)
source [file join [file dirname [info script]] spread_clock_buffers.tcl]

# Move registers off the clock trunks (trunk_registers.tcl)
source [file join [file dirname [info script]] trunk_registers.tcl]

# Balance the top logic's registers
set ::clock_tree_built 1
source [file join [file dirname [info script]] balance_logic_clock.tcl]

# Budget the ports against the built tree, with the input hold margin
# (port_budgets.tcl)
source [file join [file dirname [info script]] port_budgets.tcl]

# Load the hold repair procedures
source [file join [file dirname [info script]] size_hold_cells.tcl]

# Allow the hold repair more buffers
# The data ports' inputs need hold buffers, and the default cap of 20% of the
# instances stopped the repair at 3,495 buffers with RSZ-0060 on run top 10's
# placement. The hold cells keep their full size until the global route:
# sized down to the margin on placement wires (run top 24), 3,622 endpoints
# fell under it on the route's wires (worst -60.8 ps, against 1,484 and
# -37.8 ps in run top 14), and that stage's repair takes one endpoint an
# iteration.
repair_with_scan_margin -max_buffer_percent 40
report_worst_slack -min -digits 1
detailed_placement
