# Port budgets on the built clock tree

# The flow's SDC copy carries the budgets of the stage that wrote it, so the
# constraints are read again once the tree exists, and at_mean_arrival finds
# its reference pin on the present tree.
#
# Input hold margin
# Flat timing counts the input budgets from the mean clock arrival of every
# register, the partitions' included, while the top times on the partition
# views from the mean of its own registers only: 248.9 ps against 265.4 ps at
# FF in run top 41, where flat hold on s_in_data into the south station
# missed by 21.5 ps on 421 endpoints after a repair to HOLD_SLACK_MARGIN. The
# inputs' earliest arrival is therefore taken TOP_INPUT_HOLD_MARGIN ps before
# the top's reference. The flow's SDC carries this into the later stages; the
# sign-off and hand-off constraints are unchanged.
set ::clock_tree_built 1
source $::env(TOP_SDC)
foreach ports [list $north_in $south_in $west_in] {
    set_input_delay {*}$outside -min [expr {-$::env(TOP_INPUT_HOLD_MARGIN)}] $ports
}
