# Scan chain stitching

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set lockups [expr {[info exists ::env(SCAN_LOCKUP_LATCHES)] && $::env(SCAN_LOCKUP_LATCHES)}]

# Collect the scan flops with their placed origins
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [concat [$inst getLocation] [list $inst]]
  }
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  error "scan_stitch: $flop_count scan flops for $chain_count chains"
}

# Order the flops along a serpentine over the core
# Bands are about two flop pitches high, so that a chain seldom doubles back
# and each chain covers one contiguous part of the core. With lockup latches,
# the flops are ordered by clock net first, so that a chain changes clock
# only a few times. Stitched by place alone, 2,688 of the top's 4,805 hops
# changed clock subtree in run top 13, and those hops took 2,527 hold cells.
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set band [expr {max(1, int(2.0 * sqrt($core_area / $flop_count)))}]
set keyed {}
foreach flop $flops {
  lassign $flop x y inst
  set row [expr {($y - [$core yMin]) / $band}]
  if {$row % 2} {
    set position [expr {[$core xMax] - $x}]
  } else {
    set position [expr {$x - [$core xMin]}]
  }
  set clock ""
  if {$lockups} { set clock [[[$inst findITerm CLK] getNet] getName] }
  lappend keyed [list $clock $row $position $inst]
}
set ordered [lsort -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]]

# Give a port its own net, creating one if the port has none
proc port_net {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "scan_stitch: the design has no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

# Insert a lockup latch behind the flop that launches into another clock
# The latch is open while the launching clock is low, so the next flop sees
# the shifted bit half a cycle later and the skew between the two subtrees
# needs no hold cells.
set ::lockup_count 0
proc lockup_latch {block data launch} {
  set name scan_lockup_$::lockup_count
  incr ::lockup_count
  regsub {^SDFHx1} [[$launch getMaster] getName] DLLx1 master_name
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "scan_stitch: no lockup latch cell $master_name"
  }
  set latch [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_q]
  [$latch findITerm D] connect $data
  [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
  [$latch findITerm Q] connect $output
  $latch setLocation {*}[$launch getLocation]
  $latch setPlacementStatus PLACED
  return $output
}

# Stitch each chain from scan_in to scan_out
set first 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set last [expr {($chain + 1) * $flop_count / $chain_count}]
  set previous [port_net $block "scan_in\[$chain\]"]
  set launch ""
  foreach entry [lrange $ordered $first [expr {$last - 1}]] {
    set inst [lindex $entry 3]
    if {$lockups && $launch ne "" && [[$launch findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]} {
      set previous [lockup_latch $block $previous $launch]
    }
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
    set launch $inst
  }

  # Move scan_out from its tie-off to the last flop
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if {$out_port eq "NULL"} {
    error "scan_stitch: the design has no port scan_out\[$chain\]"
  }
  set tie_net [$out_port getNet]
  if {$tie_net ne "NULL"} {
    $out_port disconnect
    if {[llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] <= 1} {
      foreach term [$tie_net getITerms] {
        odb::dbInst_destroy [$term getInst]
      }
      odb::dbNet_destroy $tie_net
    }
  }
  $out_port connect $previous
  puts "scan_stitch: chain $chain has [expr {$last - $first}] flops"
  set first $last
}
puts "scan_stitch: $flop_count flops in $chain_count chains, bands of [expr {$band / double([$block getDbUnitsPerMicron])}] um"
if {$lockups} {
  puts "scan_stitch: $::lockup_count lockup latches where a chain changes clock"
}

# Buffer the scan ports
# The flow buffered the ports before the chains existed, so each scan_in would
# reach a scan input and each scan_out would leave a flop with no buffer between.
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
proc place_at_port {inst port core} {
  set box [$port getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 1000)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 1000)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set port_net [$in_port getNet]
  set buffer [odb::dbInst_create $block $port_buffer scan_in_buffer_$chain]
  set buffered [odb::dbNet_create $block scan_in_buffered_$chain]
  foreach term [$port_net getITerms] {
    $term disconnect
    $term connect $buffered
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $buffered
  place_at_port $buffer $in_port $core

  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set flop_net [$out_port getNet]
  set buffer [odb::dbInst_create $block $port_buffer scan_out_buffer_$chain]
  set port_side [odb::dbNet_create $block scan_out_port_$chain]
  $out_port disconnect
  $out_port connect $port_side
  [$buffer findITerm A] connect $flop_net
  [$buffer findITerm Y] connect $port_side
  place_at_port $buffer $out_port $core
}
puts "scan_stitch: [expr {2 * $chain_count}] scan ports buffered"
