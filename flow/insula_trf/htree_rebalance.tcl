# H-tree balance on the global route

namespace eval htree_rebalance {
    variable spread_budget 20.0
    variable stage_size x2
    variable end_sizes {x4 x8 x16f}
    variable max_stages 8
}

# Load the shared H-tree procedures (htree_procs.tcl)
source [file join [file dirname [info script]] htree_procs.tcl]

# Tap arrivals as flat timing will read them
# The wire from the net's driver to each tap buffer is scaled by the wire
# factor, because extraction reads long H-tree wires slower than the global
# route estimate does, and the allowance adds the partition's own clock wire.
proc htree_rebalance::measure {} {
    variable tap_pins
    variable corners
    variable wire_factor
    variable allowance
    variable trim_allowance
    sta::worst_slack_cmd max
    set result {}
    dict for {label pin} $tap_pins {
        set tap [[ord::get_db_block] findInst htree_tap_$label]
        set driver ""
        foreach iterm [[[$tap findITerm A] getNet] getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getName] }
        }
        set at_pin [htree::arrival $pin]
        set at_tap [htree::arrival htree_tap_$label/A]
        set at_driver [htree::arrival $driver]
        set kind [expr {[string match quadrant* $label] ? "quadrant" : $label}]
        set stages 0
        while {[[ord::get_db_block] findInst htree_trim_${label}_[expr {$stages + 1}]] ne "NULL"} { incr stages }
        foreach corner $corners factor $wire_factor trim $trim_allowance {
            set wire [expr {[dict get $at_tap $corner] - [dict get $at_driver $corner]}]
            dict set result $label $corner [expr {[dict get $at_pin $corner] + ($factor - 1.0) * $wire \
                + [dict get $allowance $kind $corner] + $stages * $trim}]
        }
    }
    return $result
}

proc htree_rebalance::report {arrivals title} {
    variable tap_pins
    variable corners
    puts "htree_rebalance: $title"
    puts [format "  %-10s %-22s %8s %8s" tap pin {*}$corners]
    dict for {label pin} $tap_pins {
        set row [format "  %-10s %-22s" $label $pin]
        foreach corner $corners { append row [format " %8.1f" [dict get $arrivals $label $corner]] }
        puts $row
    }
    set worst 0.0
    foreach corner $corners {
        set times [lmap label [dict keys $tap_pins] { dict get $arrivals $label $corner }]
        set spread [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
        puts [format "  %s: spread %.1f ps, latest tap %.1f ps" $corner $spread [tcl::mathfunc::max {*}$times]]
        set worst [expr {max($worst, $spread)}]
    }
    return $worst
}

# Rebuild the trim stages in front of a tap's measured pin
# The stages stand beside the tap buffer, on the short net behind it, so the
# long bar nets keep their global route.
proc htree_rebalance::set_trim {label count end_size} {
    variable tap_pins
    variable head_nets
    variable stage_size
    set block [ord::get_db_block]
    set pin [$block findITerm [dict get $tap_pins $label]]
    for {set stage 1} {[set inst [$block findInst htree_trim_${label}_$stage]] ne "NULL"} {incr stage} {
        set net [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
    $pin disconnect
    set input [dict get $head_nets $label]
    lassign [htree::centre [$block findInst htree_tap_$label]] x y
    for {set stage 1} {$stage <= $count} {incr stage} {
        set size [expr {$stage == $count ? $end_size : $stage_size}]
        set master [[ord::get_db] findMaster BUF${size}$::htree_rebalance::cell_suffix]
        if {$master eq "NULL"} { error "htree_rebalance: no buffer BUF${size}$::htree_rebalance::cell_suffix" }
        set inst [odb::dbInst_create $block $master htree_trim_${label}_$stage]
        $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect $input
        set input [odb::dbNet_create $block htree_trim_${label}_${stage}_net]
        $input setSigType CLOCK
        [$inst findITerm Y] connect $input
    }
    $pin connect $input
    foreach net [list [dict get $head_nets $label] $input] {
        est::estimate_parasitic_net [sta::find_net [$net getName]]
    }
    for {set stage 1} {$stage < $count} {incr stage} {
        est::estimate_parasitic_net [sta::find_net htree_trim_${label}_${stage}_net]
    }
}

set start_time [clock seconds]
set block [ord::get_db_block]
set ::htree_rebalance::corners [lrange [sta::scenes] 0 1]

# Read the calibration
# HTREE_GRT_WIRE_FACTOR is extracted over estimated wire delay behind the
# taps, slow then fast. HTREE_GRT_ALLOWANCE is each kind of tap's flat
# arrival less its calibrated estimate, and HTREE_GRT_TRIM_ALLOWANCE the
# same for each trim stage (ps, slow then fast).
foreach name {HTREE_GRT_WIRE_FACTOR HTREE_GRT_ALLOWANCE HTREE_GRT_TRIM_ALLOWANCE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "htree_rebalance: $name is not set" }
}
set ::htree_rebalance::wire_factor $::env(HTREE_GRT_WIRE_FACTOR)
set ::htree_rebalance::trim_allowance $::env(HTREE_GRT_TRIM_ALLOWANCE)
set ::htree_rebalance::allowance {}
foreach {kind slow fast} $::env(HTREE_GRT_ALLOWANCE) {
    dict set ::htree_rebalance::allowance $kind \
        [dict create [lindex $::htree_rebalance::corners 0] $slow [lindex $::htree_rebalance::corners 1] $fast]
}
foreach kind {quadrant rotator logic} {
    if {![dict exists $::htree_rebalance::allowance $kind]} { error "htree_rebalance: HTREE_GRT_ALLOWANCE has no $kind entry" }
}

# Find the taps and the nets behind them
set ::htree_rebalance::tap_pins {}
set rotator ""
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "trf_quadrant" && [regexp {([0-9]+)$} [$inst getName] -> number]} {
        dict set ::htree_rebalance::tap_pins quadrant$number [$inst getName]/clk
    }
    if {$master eq "trf_coarse_rotator"} { set rotator [$inst getName] }
}
if {[dict size $::htree_rebalance::tap_pins] != 4 || $rotator eq ""} {
    error "htree_rebalance: found [dict size $::htree_rebalance::tap_pins] quadrants and rotator '$rotator'"
}
set ::htree_rebalance::tap_pins [lsort -stride 2 $::htree_rebalance::tap_pins]
dict set ::htree_rebalance::tap_pins rotator $rotator/clk
dict set ::htree_rebalance::tap_pins logic htree_tap_logic/A
set ::htree_rebalance::head_nets {}
dict for {label pin} $::htree_rebalance::tap_pins {
    set tap [$block findInst htree_tap_$label]
    set iterm [$block findITerm $pin]
    if {$tap eq "NULL" || $iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "htree_rebalance: no tap htree_tap_$label or no net on $pin"
    }
    set net [$iterm getNet]
    if {[$block findInst htree_trim_${label}_1] ne "NULL"} { error "htree_rebalance: $label is trimmed already" }
    if {![string match htree_* [$net getName]]} { error "htree_rebalance: $pin is on [$net getName], not on the H-tree" }
    dict set ::htree_rebalance::head_nets $label $net
}
foreach name {htree_bar_north_net htree_bar_south_net} {
    if {[$block findNet $name] eq "NULL"} { error "htree_rebalance: no net $name" }
}
regexp {^BUFx[0-9]+f?(_.*)$} [[[$block findInst htree_tap_logic] getMaster] getName] -> ::htree_rebalance::cell_suffix

# Measure the taps on the global route
estimate_parasitics -global_routing
set arrivals [htree_rebalance::measure]
htree_rebalance::report $arrivals "tap arrivals on the global route before the balance (ps)"

# Free the nets behind the taps for the edits
set touched {}
dict for {label net} $::htree_rebalance::head_nets {
    set iterm [$block findITerm [dict get $::htree_rebalance::tap_pins $label]]
    foreach object [list $net [$iterm getInst]] {
        if {[$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend touched $object
        }
    }
}
global_route -start_incremental

# Time the trim chains of every tap ahead of the latest
# A tap buffer cannot be sped up, so the latest tap at the slow corner stays
# as it is. Every other tap is timed with chains of small stages and a
# stronger last stage, up to the first length that makes it late at both
# corners. A chain sits behind its own tap and loads no other tap's path, so
# the chains are then chosen together from these timings.
set latest [lindex [lsort -real -decreasing -stride 2 -index 1 [concat {*}[lmap {label times} $arrivals {
    list $label [dict get $times [lindex $::htree_rebalance::corners 0]]
}]]] 0]
puts "htree_rebalance: $latest is the latest tap"
set choices {}
dict for {label pin} $::htree_rebalance::tap_pins {
    if {$label eq $latest} continue
    dict lappend choices $label [list 0 x2 [dict get $arrivals $label]]
    for {set count 1} {$count <= $::htree_rebalance::max_stages} {incr count} {
        set late 1
        foreach size $::htree_rebalance::end_sizes {
            htree_rebalance::set_trim $label $count $size
            set times [dict get [htree_rebalance::measure] $label]
            dict lappend choices $label [list $count $size $times]
            dict for {corner time} $times {
                if {$time < [dict get $arrivals $latest $corner]} { set late 0 }
            }
        }
        if {$late} break
    }
}

# Choose the chains for the least spread over both corners
# Each chain starts nearest the latest tap, and each round then sets one
# tap's chain at a time with the others fixed. The spread alone is flat over
# most single moves, so a small share of the variance around each corner's
# mean breaks the ties.
proc htree_rebalance::score {picks} {
    set worst 0.0
    set variance 0.0
    foreach corner $::htree_rebalance::corners {
        set times [lmap {label times} $picks { dict get $times $corner }]
        set worst [expr {max($worst, [tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times])}]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        foreach time $times { set variance [expr {$variance + ($time - $mean) ** 2}] }
    }
    return [list [expr {$worst + 1e-3 * $variance}] $worst]
}
set picks [dict create $latest [dict get $arrivals $latest]]
set chosen {}
dict for {label options} $choices {
    set best ""
    foreach option $options {
        set distance [tcl::mathfunc::max {*}[lmap corner $::htree_rebalance::corners {
            expr {abs([dict get [lindex $option 2] $corner] - [dict get $arrivals $latest $corner])}
        }]]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $option] }
    }
    dict set picks $label [lindex $best 1 2]
    dict set chosen $label [lindex $best 1]
}
for {set round 0} {$round < 6} {incr round} {
    dict for {label options} $choices {
        set best ""
        foreach option $options {
            dict set picks $label [lindex $option 2]
            set score [lindex [htree_rebalance::score $picks] 0]
            if {$best eq "" || $score < [lindex $best 0]} { set best [list $score $option] }
        }
        dict set picks $label [lindex $best 1 2]
        dict set chosen $label [lindex $best 1]
    }
}
set trims {}
dict for {label option} $chosen {
    lassign $option count size
    htree_rebalance::set_trim $label $count $size
    lappend trims "$label [expr {$count ? "$count ($size)" : "none"}]"
}
puts [format "htree_rebalance: trim stages %s, predicted spread %.1f ps" [join $trims {, }] [lindex [htree_rebalance::score $picks] 1]]

# Legalize and route the trimmed nets
set trim_cells [lsearch -all -inline [lmap inst [$block getInsts] { $inst getName }] htree_trim_*]
detailed_placement

# Tie the trim stages to the supplies
# The flow's own global_connect ran before they existed, and run top 31's
# sign-off found their VDD and VSS pins on no net.
global_connect
foreach name $trim_cells { [$block findInst $name] setPlacementStatus FIRM }
global_route -end_incremental -allow_congestion -congestion_iterations 10
foreach object $touched { $object setDoNotTouch 1 }
if {[llength $trim_cells]} {
    set_dont_touch [get_cells $trim_cells]
    set_dont_touch [get_nets [lmap name $trim_cells { string cat $name _net }]]
}

# Measure the taps on the new route
# The placement estimate comes first because it clears the estimator's list
# of nets edited since the last estimate, which the global route estimate
# keeps. With the list left full, the resizer's next call stopped with
# EST-0104 (inconsistent parasitics state) in run top 29.
estimate_parasitics -placement
estimate_parasitics -global_routing
set spread [htree_rebalance::report [htree_rebalance::measure] "tap arrivals on the global route after the balance (ps)"]
puts "htree_rebalance: [llength $trim_cells] trim stages, [expr {[clock seconds] - $start_time}] s"
if {$spread > $::htree_rebalance::spread_budget} {
    puts "htree_rebalance: warning: the taps miss the [format %.0f $::htree_rebalance::spread_budget] ps spread budget"
}
