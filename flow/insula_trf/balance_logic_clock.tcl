# Top logic clock balance

namespace eval balance {
    # Half a stage: a BUFx2 stage added about 24 ps at the slow corner.
    variable tolerance 12.0
    variable late_limit 25.0
    # A late register moves at most this far from its new leaf's driver (um),
    # and a leaf takes at most this much added load from moves (fF): clock
    # pin and wire, the wire at the platform's clock wire capacitance
    # (set_wire_rc -clock, fF per um). A leaf buffer drives about 20 to 35 fF.
    variable move_distance 25.0
    variable move_load 5.0
    variable wire_cap_per_um 0.145
    variable max_rounds 12
    variable stage_size BUFx2
    variable added 0
}

source [file join [file dirname [info script]] view_clock_tree.tcl]

proc balance::arrival {iterm} {
    return [get_property $::balance::sta_pin($iterm) arrival_max_rise]
}

# Top logic register clock pins, as database pins
proc balance::register_pins {} {
    set iterms {}
    foreach pin [all_registers -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {[[[$iterm getInst] getMaster] isBlock]} continue
        set ::balance::sta_pin($iterm) $pin
        lappend iterms $iterm
    }
    return $iterms
}

# Clock nets below a net, and the register pins each reaches
# A net's domain is the output of the nearest gate or H-tree cell above it,
# below which the tree builder's own buffers may be swapped freely.
proc balance::walk {net {domain ""}} {
    variable children
    variable sinks
    variable direct
    variable domains
    set name [$net getName]
    if {$domain eq ""} { set domain $name }
    set children($name) {}
    set sinks($name) {}
    set direct($name) {}
    set domains($name) $domain
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[info exists ::balance::sta_pin($iterm)]} {
            lappend sinks($name) $iterm
            lappend direct($name) $iterm
            continue
        }
        if {[[$inst getMaster] isBlock]} continue
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            set child [$output getNet]
            set plain [expr {[string match BUF* [[$inst getMaster] getName]] && ![string match htree_* [$inst getName]]}]
            lappend children($name) [list $child $iterm]
            balance::walk $child [expr {$plain ? $domain : [$child getName]}]
            lappend sinks($name) {*}$sinks([$child getName])
        }
    }
}

proc balance::mean {pins} {
    set total 0.0
    foreach pin $pins { set total [expr {$total + [balance::arrival $pin]}] }
    return [expr {$total / [llength $pins]}]
}

proc balance::latest {pins} {
    return [tcl::mathfunc::max {*}[lmap pin $pins { balance::arrival $pin }]]
}

proc balance::leaf_driver_position {net} {
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    return [list $x $y]
}

# Subtrees whose registers all arrive more than the tolerance early, top-most first
proc balance::early_subtrees {net target} {
    variable children
    variable sinks
    set found {}
    foreach entry $children([$net getName]) {
        lassign $entry child input
        set pins $sinks([$child getName])
        if {![llength $pins]} continue
        if {$target - [balance::latest $pins] > $::balance::tolerance} {
            lappend found $input
        } else {
            lappend found {*}[balance::early_subtrees $child $target]
        }
    }
    return $found
}

proc balance::summary {pins title} {
    set earliest [tcl::mathfunc::min {*}[lmap pin $pins { balance::arrival $pin }]]
    puts [format "balance_logic_clock: %s: %d registers, earliest %.1f ps, mean %.1f ps, latest %.1f ps" \
        $title [llength $pins] $earliest [balance::mean $pins] [balance::latest $pins]]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set root [$block findNet htree_tap_logic_net]
if {$root eq "NULL"} { error "balance_logic_clock.tcl: no net htree_tap_logic_net" }

# Time the tree at the slow corner with placement wires
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Target
# The median arrival of the top logic's registers: the gated data registers
# are most of them. The quadrants' registers are reported beside it. Their
# view carries its routed tree, while the top's wires here are estimated from
# placement, which puts the top's registers later than routing will.
set register_pins [balance::register_pins]
set times [lsort -real [lmap iterm $register_pins { balance::arrival $iterm }]]
set target [lindex $times [expr {[llength $times] / 2}]]
set quadrant_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "trf_quadrant"} { lappend quadrant_pins [$inst getName]/clk }
}
lassign [view_clock_tree trf_quadrant slow clk] earliest latest
set pin_mean [expr {[tcl::mathop::+ {*}[lmap pin $quadrant_pins { get_property [get_pins $pin] arrival_max_rise }]] / double([llength $quadrant_pins])}]
puts [format "balance_logic_clock: target %.1f ps; quadrant clock pins %.1f ps, view tree %.1f to %.1f ps" \
    $target $pin_mean $earliest $latest]
balance::summary $register_pins "before"

# Move late registers to a nearer leaf of their domain
# The tree builder left a few registers on a leaf across the strip, behind a
# long-wire buffer, 85 ps after the rest of their tree (run top 10's
# placement, north station write data). Each register later than the target
# by more than the late limit moves to the nearest leaf of its own domain
# whose registers arrive within the tolerance, if that leaf's driver lies
# within the move distance and the leaf's added load stays within its limit;
# the latest registers are placed first. A buffer left without loads is
# removed. Without the two limits, run top 41's balance moved 77 registers
# of two leaves, 26 to 29 ps late, onto one leaf up to 58.4 um away, which
# then reached 281 ps of clock slew.
array unset ::balance::children
array unset ::balance::sinks
array unset ::balance::direct
array unset ::balance::domains
balance::walk $root
set leaves {}
foreach name [array names ::balance::direct] {
    if {![llength $::balance::direct($name)]} continue
    if {[balance::mean $::balance::direct($name)] > $target + $::balance::tolerance} continue
    dict lappend leaves $::balance::domains($name) $name
}
set late {}
foreach name [lsort [array names ::balance::direct]] {
    foreach iterm $::balance::direct($name) {
        set time [balance::arrival $iterm]
        if {$time <= $target + $::balance::late_limit} continue
        lappend late [list $time $name $iterm]
    }
}
set moved 0
set kept 0
set added_load [dict create]
foreach entry [lsort -real -decreasing -index 0 $late] {
    lassign $entry time name iterm
    lassign [[$iterm getInst] getLocation] x y
    set pin_cap [get_property [$::balance::sta_pin($iterm) liberty_port] capacitance]
    set best ""
    set best_distance 1e30
    set best_load 0.0
    set candidates {}
    if {[dict exists $leaves $::balance::domains($name)]} { set candidates [dict get $leaves $::balance::domains($name)] }
    foreach leaf $candidates {
        lassign [balance::leaf_driver_position [$block findNet $leaf]] leaf_x leaf_y
        set distance [expr {(abs($x - $leaf_x) + abs($y - $leaf_y)) / double($dbu)}]
        if {$leaf eq $name} continue
        if {$distance > $::balance::move_distance || $distance >= $best_distance} continue
        set load [expr {$pin_cap + $distance * $::balance::wire_cap_per_um}]
        set taken [expr {[dict exists $added_load $leaf] ? [dict get $added_load $leaf] : 0.0}]
        if {$taken + $load > $::balance::move_load} continue
        set best $leaf
        set best_distance $distance
        set best_load $load
    }
    if {$best eq ""} {
        incr kept
        continue
    }
    set taken [expr {[dict exists $added_load $best] ? [dict get $added_load $best] : 0.0}]
    dict set added_load $best [expr {$taken + $best_load}]
    set old_net [$iterm getNet]
    $iterm disconnect
    $iterm connect [$block findNet $best]
    incr moved
    puts [format "balance_logic_clock: %s from %s to %s (%.1f um, %.1f ps late, %.2f fF)" [[$iterm getInst] getName] \
        $name $best $best_distance [expr {$time - $target}] $best_load]
    if {[llength [$old_net getITerms]] == 1} {
        odb::dbInst_destroy [[$old_net getFirstOutput] getInst]
        odb::dbNet_destroy $old_net
    }
}
puts "balance_logic_clock: $kept late registers kept on their leaves (no leaf within the move distance and load limits)"
if {$moved} { estimate_parasitics -placement }
puts "balance_logic_clock: $moved late registers moved"

# Add stages ahead of early subtrees
# The tree builder balances free and gated branches coarsely. In run top 10
# the free control registers arrived about 95 ps before the gated data
# registers at sign-off's slow corner, and the port budgets, which count from
# the mean arrival, took that from every input path into a control register
# (s_in_valid to the move-in index, -130.6 ps). Each round puts one small
# stage ahead of every top-most subtree whose registers all arrive more than
# the tolerance early, and measures again, because a stage also loads the net
# it hangs from.
set buffer_master ${::balance::stage_size}_ASAP7_75t_L
if {![llength [get_lib_cells -quiet */$buffer_master]]} { error "balance_logic_clock.tcl: no $buffer_master" }
for {set round 1} {$round <= $::balance::max_rounds} {incr round} {
    array unset ::balance::children
    array unset ::balance::sinks
    balance::walk $root
    set inputs [balance::early_subtrees $root $target]
    if {![llength $inputs]} break
    foreach input $inputs {
        set inst [$input getInst]
        set net [$input getNet]
        lassign [$inst getLocation] x y
        set name balance_delay_$::balance::added
        set held [$net isDoNotTouch]
        if {$held} { unset_dont_touch [get_nets [$net getName]] }
        insert_buffer -buffer_cell $buffer_master -net [get_nets [$net getName]] \
            -load_pins [get_pins [$inst getName]/[[$input getMTerm] getName]] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name $name -net_name balance_net_$::balance::added
        # Keep a stage inside the H-tree as protected as the tree
        if {$held} {
            set_dont_touch [get_nets [list [$net getName] balance_net_$::balance::added]]
            set_dont_touch [get_cells $name]
        }
        incr ::balance::added
    }
    estimate_parasitics -placement
    puts "balance_logic_clock: round $round, [llength $inputs] stages"
}
if {$round > $::balance::max_rounds} {
    puts "balance_logic_clock: warning: early subtrees remain after $::balance::max_rounds rounds"
}
balance::summary $register_pins "after $::balance::added stages"
detailed_placement
