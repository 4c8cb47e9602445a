# Scan flop swap

set block [ord::get_db_block]

# Find the scan enable
set scan_port [$block findBTerm scan_en]
if {$scan_port eq "NULL"} {
  error "scan_swap: the design has no scan_en port"
}
set scan_net [$scan_port getNet]

# Refuse flops without a scan twin
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master -> drive vt]} {
    lappend flops [list $inst SDFHx${drive}_ASAP7_75t_${vt}]
  } elseif {[regexp {^(DFF|DHL|DLL|SDF|ASYNC)} $master] && ![string match SDFH* $master]} {
    error "scan_swap: [$inst getName] is a $master, which has no scan twin"
  }
}
puts "scan_swap: [llength $flops] flops to swap"

# Swap each DFFHQN for the SDFH of the same drive and threshold
# SDFH has only QN as well, so D, CLK and QN keep their nets. SI loops back to QN
# until the chains are stitched, which gives each flop the load of a chain neighbour.
set db [ord::get_db]
foreach entry $flops {
  lassign $entry inst scan_name
  set scan_master [$db findMaster $scan_name]
  if {$scan_master eq "NULL"} {
    error "scan_swap: $scan_name is not in the libraries"
  }
  set name [$inst getName]
  set d_net [[$inst findITerm D] getNet]
  set clock_net [[$inst findITerm CLK] getNet]
  set q_net [[$inst findITerm QN] getNet]
  if {$q_net eq "NULL"} {
    set q_net [odb::dbNet_create $block ${name}_qn]
  }

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  [$scan_inst findITerm D] connect $d_net
  [$scan_inst findITerm CLK] connect $clock_net
  [$scan_inst findITerm QN] connect $q_net
  [$scan_inst findITerm SI] connect $q_net
  [$scan_inst findITerm SE] connect $scan_net
}

# Report the result
set scan_count 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_count
  }
}
puts "scan_swap: $scan_count scan flops in the design"
