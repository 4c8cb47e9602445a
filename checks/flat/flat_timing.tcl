# Flat timing session

namespace eval flat {
  variable start [clock seconds]
  variable corner $::env(FLAT_CORNER)
  variable mode $::env(FLAT_MODE)
  variable measures $::env(FLAT_MEASURE)
  variable partitions {u_quadrant0 u_quadrant1 u_quadrant2 u_quadrant3 u_coarse_rotator}
  variable quadrants {u_quadrant0 u_quadrant1 u_quadrant2 u_quadrant3}
  variable paths_file $::env(FLAT_PATHS)
  variable links $::env(FLAT_LINKS)
  variable macro_cells {}
  variable worst_paths {}
  variable endpoints {}

  proc progress {text} {
    variable corner
    variable mode
    variable start
    puts "flat: $corner $mode: [expr {[clock seconds] - $start}] s: $text"
    flush stdout
  }

  proc measure {args} {
    puts "MEASURE [join $args]"
    flush stdout
  }

  proc ps {seconds} {
    return [format %.2f [expr {$seconds * 1e12}]]
  }

  # Return port, top or the partition instance that holds a pin
  proc level_of {pin} {
    variable partitions
    if {[$pin is_top_level_port]} { return port }
    set instance [$pin instance]
    set top [sta::top_instance]
    while {[set parent [$instance parent]] ne $top} {
      set instance $parent
    }
    set name [get_full_name $instance]
    if {$name in $partitions} { return $name }
    return top
  }

  # Name the class of a path between two levels
  proc path_class {source destination} {
    variable partitions
    variable quadrants
    if {$source eq "top"} {
      return [expr {$destination in $partitions ? "command" : ""}]
    }
    if {$source ni $partitions} { return "" }
    if {$destination eq "top"} { return partition_to_top }
    if {$source eq "u_coarse_rotator"} {
      return [expr {$destination in $quadrants ? "rotator_to_quadrant" : ""}]
    }
    if {$destination eq "u_coarse_rotator"} { return quadrant_to_rotator }
    if {$destination in $quadrants && $destination ne $source} { return neighbour }
    return ""
  }

  # Count the worst path to every endpoint of one query by class
  proc boundary_paths {side args} {
    variable worst_paths
    variable endpoints
    set ends [find_timing_paths {*}$args -path_delay $side \
                -group_path_count 100000000 -endpoint_path_count 1]
    set rows {}
    foreach end $ends {
      set source [level_of [[[$end path] start_path] pin]]
      set destination [level_of [$end pin]]
      set class [path_class $source $destination]
      if {$class eq ""} continue
      set key [list $class $source $destination]
      set slack [$end slack]
      if {![dict exists $rows $key]} {
        dict set rows $key [list 0 $slack 0]
      }
      lassign [dict get $rows $key] count least failing
      incr count
      if {$slack < 0} { incr failing }
      if {$slack < $least} { set least $slack }
      dict set rows $key [list $count $least $failing]
      set pin [get_full_name [$end pin]]
      if {$slack < 0 || ![dict exists $endpoints $side $class $pin]} {
        dict set endpoints $side $class $pin [expr {$slack < 0}]
      }

      # Keep the worst path of each class
      set worst_key [list $side $class]
      if {![dict exists $worst_paths $worst_key] || $slack < [lindex [dict get $worst_paths $worst_key] 0]} {
        sta::redirect_string_begin
        sta::report_path_end $end
        dict set worst_paths $worst_key [list $slack [sta::redirect_string_end]]
      }
    }
    dict for {key row} $rows {
      lassign $row count least failing
      measure paths $side {*}$key $count [ps $least] $failing
    }
  }

  # Follow paths across every partition boundary
  proc class_queries {side} {
    variable partitions

    # Follow paths out of each partition
    foreach partition $partitions {
      set outputs [get_pins -quiet $partition/* -filter "direction == output"]
      if {![llength $outputs]} {
        measure boundary_missing $partition outputs
        continue
      }
      progress "$side paths leaving $partition"
      boundary_paths $side -through $outputs
    }

    # Follow commands from the top level's own registers
    set registers {}
    foreach cell [all_registers -cells] {
      if {[level_of [lindex [get_pins -of_objects $cell] 0]] eq "top"} {
        lappend registers $cell
      }
    }
    set inputs {}
    foreach partition $partitions {
      lappend inputs {*}[get_pins -quiet $partition/* -filter "direction == input"]
    }
    if {![llength $registers] || ![llength $inputs]} {
      measure boundary_missing top registers
      return
    }
    progress "$side paths from [llength $registers] top registers into the partitions"
    boundary_paths $side -from $registers -through $inputs
  }

  # Count each endpoint of a class once, as several sources can reach it
  proc class_endpoints {side} {
    variable endpoints
    if {![dict exists $endpoints $side]} return
    dict for {class pins} [dict get $endpoints $side] {
      set failing [llength [lsearch -all -exact [dict values $pins] 1]]
      measure class_endpoints $side $class [dict size $pins] $failing
    }
  }

  # Return the latest clock arrival at a pin in ps, empty where no clock arrives
  # The timer gives an arrival of 0 at a pin that no clock reaches.
  proc clock_arrival {pin} {
    if {![sta::is_clock $pin]} { return "" }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || ![string is double $arrival] || abs($arrival) > 1e20} {
      return ""
    }
    return [expr {$arrival * [sta::time_ui_sta 1.0] * 1e12}]
  }

  # Measure insertion, skew and the H-tree taps
  proc clock_figures {} {
    variable partitions
    variable macro_cells
    set clock [sta::find_clock clk]
    if {$clock eq "NULL" || $clock eq ""} {
      measure clock missing
      return
    }
    if {![$clock is_propagated]} {
      measure clock ideal
      return
    }
    measure clock propagated

    # Sort register and macro clock pins
    set registers {}
    set macros {}
    foreach cell [all_registers -cells] {
      set is_macro [expr {[get_property $cell ref_name] in $macro_cells}]
      foreach pin [get_pins -of_objects $cell] {
        if {[sta::pin_direction $pin] ne "input" || ![get_property $pin is_clock]} continue
        if {$is_macro} { lappend macros $pin } else { lappend registers $pin }
      }
    }

    # Find the earliest and latest sinks
    set unclocked 0
    foreach group {registers macros} {
      set early ""
      set late ""
      foreach pin [set $group] {
        set arrival [clock_arrival $pin]
        if {$arrival eq ""} {
          incr unclocked
          continue
        }
        if {$early eq "" || $arrival < [lindex $early 0]} { set early [list $arrival [get_full_name $pin]] }
        if {$late eq "" || $arrival > [lindex $late 0]} { set late [list $arrival [get_full_name $pin]] }
      }
      measure clock_sinks $group [llength [set $group]]
      if {$late ne ""} {
        measure clock_earliest $group [format %.2f [lindex $early 0]] [lindex $early 1]
        measure clock_latest $group [format %.2f [lindex $late 0]] [lindex $late 1]
      }
    }
    measure clock_unclocked $unclocked

    # Measure the six H-tree taps
    # A hierarchical pin has no timing vertex, so a partition's tap is read at
    # the loads of its clock port's net inside the partition.
    foreach partition $partitions {
      set pin [get_pins -quiet $partition/clk]
      if {![llength $pin]} {
        measure tap_missing $partition/clk
        continue
      }
      set net [[$pin term] net]
      set tap ""
      set loads 0
      if {$net eq "NULL"} {
        measure tap_missing $partition/clk
        continue
      }
      foreach load [get_pins -quiet -of_objects $net] {
        if {![$load is_leaf] || ![$load is_load]} continue
        incr loads
        set arrival [clock_arrival $load]
        if {$arrival ne "" && ($tap eq "" || $arrival > $tap)} { set tap $arrival }
      }
      if {$tap eq ""} {
        measure tap_missing $partition/clk
      } else {
        measure tap $partition/clk [format %.2f $tap] $loads
      }
    }
    set pin [get_pins -quiet htree_tap_logic/A]
    if {![llength $pin]} {
      measure tap_missing htree_tap_logic/A
    } else {
      set arrival [clock_arrival $pin]
      if {$arrival eq ""} {
        measure tap_missing htree_tap_logic/A
      } else {
        measure tap htree_tap_logic/A [format %.2f $arrival] 1
      }
    }
  }

  # Count the leaf loads and output ports on a net, across the hierarchy
  proc net_loads {net} {
    if {$net eq "" || $net eq "NULL"} { return -1 }
    set loads 0
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
      if {[[$pins next] is_load]} { incr loads }
    }
    $pins finish
    return $loads
  }

  # Sort the unannotated drivers by whether their nets have loads
  # The tree builder's dummy loads (clkload*) drive no net, and an unused tie
  # cell drives a net with no load, so neither has parasitics to read.
  proc annotation {} {
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
      error "flat_timing.tcl: report_parasitic_annotation gave no driver counts"
    }
    set counts [dict create no_net 0 no_load 0 loaded 0 unresolved 0]
    set listed 0
    set section ""
    foreach line [split $text "\n"] {
      if {[regexp {^Found \d+ unannotated} $line]} { set section whole }
      if {[regexp {^Found \d+ partially} $line]} { set section partial }

      # Drivers stand one space in, and a partial driver's loads two
      if {$section ne "whole" || ![regexp {^ (\S+)\s*$} $line -> name]} continue
      set pin [get_pins -quiet $name]
      set port [get_ports -quiet $name]
      if {[llength $pin] == 1} {
        set loads [net_loads [$pin net]]
      } elseif {[llength $port] == 1} {
        set term [[sta::get_port_pin_error port $port] term]
        set loads [net_loads [expr {$term eq "NULL" ? "NULL" : [$term net]}]]
      } else {
        set loads ""
      }
      set class [expr {$loads eq "" ? "unresolved" : $loads < 0 ? "no_net" : $loads == 0 ? "no_load" : "loaded"}]
      dict incr counts $class
      if {$class in {loaded unresolved} && [incr listed] <= 50} {
        measure unannotated $class $name
      }
    }
    measure annotation $unannotated $partial
    measure annotation_classes {*}[dict values $counts]
  }

  # Check the scan registers' clocks and the timing of the scan inputs
  proc scan_figures {} {
    set port [get_ports -quiet scan_en]
    set value [expr {[llength $port] ? [sta::pin_sim_logic_value [sta::get_port_pin_error port $port]] : "absent"}]
    measure scan_en_value $value

    set registers 0
    set unclocked 0
    foreach cell [all_registers -cells] {
      set scan 0
      set clocked 0
      foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] eq "SI"} { set scan 1 }
        if {[get_property $pin is_register_clock] && [clock_arrival $pin] ne ""} { set clocked 1 }
      }
      if {!$scan} continue
      incr registers
      if {!$clocked && [incr unclocked] <= 20} { measure scan_unclocked [get_full_name $cell] }
    }
    measure scan_registers $registers $unclocked

    set ports [get_ports -quiet {scan_en scan_in*}]
    if {![llength $ports]} {
      measure scan_port_missing scan_en scan_in
      return
    }
    foreach port $ports {
      set row [list [get_full_name $port]]
      foreach side {max min} {
        set ends [find_timing_paths -from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
        lappend row [expr {[llength $ends] ? [ps [[lindex $ends 0] slack]] : "none"}]
      }
      measure scan_port {*}$row
    }
  }

  # Follow hold paths over each neighbour link group of each quadrant
  proc link_paths {} {
    variable quadrants
    variable links
    foreach {group pattern} $links {
      foreach quadrant $quadrants {
        set pins [get_pins -quiet $quadrant/$pattern*]
        if {![llength $pins]} {
          measure link_missing $group $quadrant
          continue
        }
        set ends [find_timing_paths -through $pins -path_delay min \
                    -group_path_count 100000000 -endpoint_path_count 1]
        set rows {}
        foreach end $ends {
          set destination [level_of [$end pin]]
          if {$destination ni $quadrants || $destination eq $quadrant} continue
          set slack [$end slack]
          if {![dict exists $rows $destination]} { dict set rows $destination [list 0 $slack 0] }
          lassign [dict get $rows $destination] count least failing
          incr count
          if {$slack < 0} { incr failing }
          if {$slack < $least} { set least $slack }
          dict set rows $destination [list $count $least $failing]
        }
        if {![dict size $rows]} {
          measure link_missing $group $quadrant
        }
        dict for {destination row} $rows {
          lassign $row count least failing
          measure link $group $quadrant $destination $count [ps $least] $failing
        }
      }
    }
  }

  # Check that the constraints, as the timer holds them, name only ports and leaf pins
  proc constraint_objects {copy} {
    write_sdc -no_timestamp $copy
    set file [open $copy]
    set text [read $file]
    close $file
    set checked 0
    set bad 0
    foreach {match kind names} [regexp -all -inline {\[get_(pins|cells|nets) (?:-hierarchical )?\{([^\}]*)\}\]} $text] {
      foreach name $names {
        incr checked
        if {$kind ne "pins"} {
          measure sdc_object [string trimright $kind s] $name
          incr bad
          continue
        }
        set pin [get_pins -quiet $name]
        if {![llength $pin]} {
          measure sdc_object unmatched_pin $name
          incr bad
        } elseif {[$pin is_hierarchical]} {
          measure sdc_object hierarchical_pin $name
          incr bad
        }
      }
    }
    measure sdc_objects $checked $bad
  }
}

# Read the libraries
flat::progress "reading [llength $::env(FLAT_LIBERTY)] cell libraries"
foreach liberty $::env(FLAT_LIBERTY) {
  read_liberty $liberty
}
foreach liberty $::env(FLAT_MACRO_LIBERTY) {
  set known [get_lib_cells -quiet */*]
  read_liberty $liberty
  foreach cell [get_lib_cells -quiet */*] {
    if {$cell ni $known} { lappend flat::macro_cells [get_name $cell] }
  }
}

# Read and link the netlists
foreach netlist $::env(FLAT_NETLISTS) {
  flat::progress "reading $netlist"
  read_verilog $netlist
}
link_design insula_trf

# Check the partition instances
foreach partition $flat::partitions {
  set instance [get_cells -quiet $partition]
  if {![llength $instance]} {
    flat::measure partition $partition missing
  } elseif {[$instance is_leaf]} {
    flat::measure partition $partition leaf [get_name [$instance cell]]
  } else {
    flat::measure partition $partition linked [get_name [$instance cell]]
  }
}
flat::measure leaf_instances [sta::network_leaf_instance_count]

# Read one SPEF per level
set spef_files $::env(FLAT_SPEFS)
foreach {path spef} $spef_files {
  if {$path eq "-"} {
    flat::progress "reading parasitics $spef"
    read_spef $spef
  } else {
    flat::progress "reading parasitics $spef for $path"
    read_spef -path $path $spef
  }
  flat::measure spef $path $spef
}

# Count unannotated drivers
if {[llength $spef_files]} {
  flat::annotation
} else {
  flat::measure parasitics none
}

# Read the constraints of the mode
# The sign-off SDC propagates the clock once clock_tree_built is set.
if {$::env(FLAT_IDEAL_CLOCK) ne "1"} {
  set clock_tree_built 1
}
set ::env(SIGNOFF_MODE) $flat::mode
flat::progress "reading $::env(FLAT_SDC)"
read_sdc $::env(FLAT_SDC)
flat::measure clock_period [get_property [get_clocks clk] period]

# Free scan_en in shift
# The constraints hold scan_en at 1 in the shift mode, and a clock gate whose
# test enable is constant may then pass no clock, which would leave the scan
# paths behind it untimed. Left free, scan_en is timed itself, at the shift
# period, and both the capture and the shift paths are timed.
if {$flat::mode eq "shift"} {
  set scan_enable [get_ports -quiet scan_en]
  if {[llength $scan_enable]} { unset_case_analysis $scan_enable }
}

# Time the checks that sign-off times
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
flat::constraint_objects $::env(FLAT_SDC_COPY)

# Measure the slack of the whole design
flat::progress "updating timing"
set flat_paths [open $flat::paths_file w]
puts $flat_paths "Flat timing, corner $flat::corner, mode $flat::mode\n"
close $flat_paths
foreach side {max min} name {setup hold} {
  if {$name ni $flat::measures} continue
  flat::measure wns $name [flat::ps [sta::worst_slack_cmd $side]]
  flat::measure tns $name [flat::ps [sta::total_negative_slack_cmd $side]]
  flat::measure failing_endpoints $name [sta::endpoint_violation_count $side]
  report_checks -path_delay $side -group_path_count 3 -format full_clock_expanded -digits 2 >> $flat::paths_file
}

# Measure partition-to-partition paths
foreach side {max min} name {setup hold} {
  if {$name in $flat::measures} {
    flat::class_queries $side
    flat::class_endpoints $side
  }
}

# Measure hold over each neighbour link
if {"links" in $flat::measures} {
  flat::progress "hold paths over the neighbour links"
  flat::link_paths
}

# Check the scan registers and inputs
if {"scan" in $flat::measures} {
  flat::progress "scan registers and inputs"
  flat::scan_figures
}

# Write the worst path of each class
set flat_paths [open $flat::paths_file a]
dict for {key entry} $flat::worst_paths {
  puts $flat_paths "Worst [lindex $key 0] path of class [lindex $key 1]\n"
  puts $flat_paths [lindex $entry 1]
}
close $flat_paths

# Count pins over their slew limit
# This comes after the path reports, because report_check_types leaves the
# timer's path format changed.
if {"slew" in $flat::measures} {
  flat::measure max_slew_violations [sta::max_slew_violation_count]
  report_check_types -max_slew -violators -digits 2 > [file rootname $flat::paths_file]_slew.rpt
}

# Measure clock arrival
if {"clocks" in $flat::measures} {
  flat::progress "measuring clock arrivals"
  flat::clock_figures
}

# Report run time and memory
flat::measure seconds [expr {[clock seconds] - $flat::start}]
flat::measure peak_memory_mb [format %.0f [expr {[sta::memory_usage] / 1e6}]]
puts "DONE"
