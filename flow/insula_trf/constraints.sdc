# Insula-TRF top constraints (ps, fF)

# Mode selection
# The sign-off run names the mode in SIGNOFF_MODE. The flow runs func with
# scan_en left free.
if {![info exists mode]} {
    set mode func
    if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
}
if {$mode ni {func shift}} {
    error "constraints.sdc: unknown mode $mode"
}
set signoff_run [info exists ::env(SIGNOFF_MODE)]

# Clock
set period [expr {$mode eq "shift" ? 10000 : 1000}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The bank macro has a typical view only, so it takes 10% each way. It is
# seen only in the flat run, where the partitions are read as netlists.
set bank_macro [get_lib_cells -quiet */fakeregfile_128x64]
if {[llength $bank_macro]} {
    set_timing_derate -early 0.90 -cell_delay $bank_macro
    set_timing_derate -late 1.10 -cell_delay $bank_macro
}

# Scan mode
# Hold scan_en at its mode value in sign-off only. In the flow it stays free,
# because an ICG with SE held at 1 passes no clock edge in OpenSTA and shift
# hold would then go unrepaired.
if {$signoff_run} {
    set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]
}

# Port groups
set north_in  [get_ports -quiet {n_*} -filter "direction == input"]
set north_out [get_ports -quiet {n_*} -filter "direction == output"]
set south_in  [get_ports -quiet {s_*} -filter "direction == input"]
set south_out [get_ports -quiet {s_*} -filter "direction == output"]
set west_in   [get_ports {rst_n scan_en scan_in[*]}]
set west_out  [get_ports {scan_out[*]}]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Output slew
# The cell library's slew limit (320 ps) binds cell pins only, so without
# this a long port wire is never buffered: scan_out[23] left quadrant 3's
# chain end on one buffer about 190 um from the west edge and reached the
# port with 593 ps of slew (run top 41).
set_max_transition 320 [all_outputs]

# Port budgets
# Outside delays count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

if {$mode eq "shift"} {
    set north_budget 3000
    set south_budget 3000
    set west_budget 3000
} else {
    set north_budget 400
    set south_budget 550
    set west_budget 500
}

# North edge, matrix engine
set_input_delay {*}$outside -max $north_budget $north_in
set_input_delay {*}$outside -min 0 $north_in
set_output_delay {*}$outside -max $north_budget $north_out
set_output_delay {*}$outside -min 0 $north_out

# South edge, vector unit
set_input_delay {*}$outside -max $south_budget $south_in
set_input_delay {*}$outside -min 0 $south_in
set_output_delay {*}$outside -max $south_budget $south_out
set_output_delay {*}$outside -min 0 $south_out

# West edge, reset and scan
set_input_delay {*}$outside -max $west_budget $west_in
set_input_delay {*}$outside -min 0 $west_in

set_output_delay {*}$outside -max $west_budget $west_out
set_output_delay {*}$outside -min 0 $west_out

# Scan inputs in functional mode
# With scan_en held at 0 every scan flop takes its D input, so no scan input
# reaches a register or an output (checks/flat/scan_inputs.py proves it on the
# final netlists). Their setup paths into the SI pins are false in this mode,
# and are timed in shift. Hold stays checked. The flow leaves scan_en free,
# where the proof does not hold, so it keeps these paths.
if {$signoff_run && $mode eq "func"} {
    set_false_path -setup -from [get_ports {scan_in[*]}]
}

# Flow-only timing of the scan inputs
# The flow keeps the scan inputs' setup, but on the shift budget and period,
# where they count: 3000 ps of the 10 ns shift cycle, given on the 1 ns clock
# as an arrival nine periods earlier. On the 500 ps west budget the clock tree
# stage's repair of run top 29 stalled on u_quadrant2/scan_in[0] at -132.8 ps
# and left the south stations' shape registers at -98.5 ps.
if {!$signoff_run} {
    set_input_delay {*}$outside -max -6000 [get_ports {scan_in[*]}]
}

# Fanout bound for the flow's repairs
# The south station's scan enables came out of detailed routing at up to
# 0.41 ns of slew against the 0.32 ns limit (157 pins in run top 10). Bounding
# the fanout cleared the same misses in the quadrant and the rotator. Sign-off
# sets no fanout limit, so the bound applies in the flow only.
if {!$signoff_run} {
    set_max_fanout 32 [current_design]
}

# Flow-only timing of scan_en
# The flow times scan_en free on the 1 ns clock, although it only changes in
# shift, where the period is 10 ns. Its arrival is therefore set nine periods
# earlier than a 250 ps budget. With 250 ps alone, the setup repairs of run
# top 25 spent every pass on u_quadrant2/scan_en (-394 ps after the tree,
# -209 ps after global routing) and left the command cones unsized. Both
# modes hold scan_en constant, so sign-off times no edge of it, but flat
# timing's shift sessions do. Its hold stays timed here, because the reset
# pipeline's first scan enable missed there by 32.2 ps at FF (run top 25),
# the only scan_en endpoint under the flow's hold margin. The hold repair had
# stalled at -128 ps on that pin in run top 10, with its setup still timed at
# 250 ps. The shift paths through the chains stay timed.
if {!$signoff_run} {
    set_input_delay {*}$outside -max -8750 [get_ports scan_en]
}
