# View timing session

namespace eval views {
  variable session $::env(VIEW_SESSION)
  variable start [clock seconds]
  variable net_limits {}

  proc progress {text} {
    variable session
    variable start
    puts "views: $session: [expr {[clock seconds] - $start}] s: $text"
    flush stdout
  }

  proc measure {args} {
    puts "MEASURE [join $args]"
    flush stdout
  }

  # Return a time in ps, or none where nothing is timed
  # The timer gives about 1e30 where no path is constrained.
  proc ps {value} {
    if {![string is double -strict $value] || abs($value) > 1e20} { return none }
    return [format %.3f $value]
  }

  # Return the net of a port, or of a leaf pin
  proc pin_net {pin} {
    if {[$pin is_top_level_port]} {
      set term [$pin term]
      if {$term eq "NULL"} { return NULL }
      return [$term net]
    }
    return [$pin net]
  }

  # Return the leaf loads of a port's net, across the hierarchy
  proc port_loads {port} {
    set net [pin_net [sta::get_port_pin_error port $port]]
    if {$net eq "NULL" || $net eq ""} { return {} }
    set loads {}
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      if {[$pin is_leaf] && [$pin is_load]} { lappend loads $pin }
    }
    $pins finish
    return $loads
  }

  # Return the slew limit of a leaf pin, or none
  # report_check_types lists every pin of one net with its limit, but only
  # the pins of that net's own level, so each leaf load is looked up on its
  # own net inside the partition.
  proc pin_limit {pin} {
    variable net_limits
    set net [pin_net $pin]
    if {$net eq "NULL" || $net eq ""} { return none }
    set key [get_full_name $net]
    if {![dict exists $net_limits $key]} {
      sta::redirect_string_begin
      report_check_types -max_slew -net $net -max_count 1000000 -no_line_splits -digits 3
      set text [sta::redirect_string_end]
      set limits {}
      foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)\s*$} $line -> name limit]} {
          dict set limits $name $limit
        }
      }
      dict set net_limits $key $limits
    }
    set name [get_full_name $pin]
    if {[dict exists $net_limits $key $name]} {
      return [dict get $net_limits $key $name]
    }
    return none
  }

  # Measure every port at each clock slew and input slew
  # The timer can give a slack of 0 at an input without loads, so such an
  # input is taken as untimed.
  proc port_figures {clock clock_ports inputs outputs clock_slews slews} {
    set period [get_property $clock period]
    set loaded {}
    foreach port $inputs {
      dict set loaded [get_full_name $port] [expr {[llength [port_loads $port]] > 0}]
    }
    foreach clock_slew $clock_slews {
      set_input_transition $clock_slew [get_ports $clock_ports]
      foreach slew $slews {
        set_input_transition $slew $inputs
        foreach port $inputs {
          set name [get_full_name $port]
          foreach edge {rise fall} {
            set late none
            set early none
            if {[dict get $loaded $name]} {
              set late [ps [get_property $port slack_max_$edge]]
              set early [ps [get_property $port slack_min_$edge]]
            }
            set setup [expr {$late eq "none" ? "none" : [format %.3f [expr {$period - $late}]]}]
            set hold [expr {$early eq "none" ? "none" : [format %.3f [expr {-$early}]]}]
            measure input $name $clock_slew $slew $edge $setup $hold
          }
        }
        foreach port $outputs {
          set name [get_full_name $port]
          set pin [sta::get_port_pin_error port $port]
          foreach edge {rise fall} {
            measure output $name $clock_slew $slew $edge \
              [ps [get_property $pin arrival_max_$edge]] [ps [get_property $pin arrival_min_$edge]] \
              [ps [get_property $pin slew_max_$edge]] [ps [get_property $pin slew_min_$edge]]
          }
        }
        progress "[llength $inputs] inputs and [llength $outputs] outputs measured at\
          $clock_slew ps of clock slew and $slew ps of input slew"
      }
    }
  }

  # Measure the smallest slew limit among each input's loads
  proc slew_limits {inputs} {
    foreach port $inputs {
      set loads [port_loads $port]
      set least none
      set limited 0
      foreach pin $loads {
        set limit [pin_limit $pin]
        if {$limit eq "none"} continue
        incr limited
        if {$least eq "none" || $limit < $least} { set least $limit }
      }
      measure slew_limit [get_full_name $port] $least $limited [llength $loads]
    }
    progress "slew limits read at the loads of [llength $inputs] inputs"
  }

  # Sort the unannotated drivers by whether their nets have loads
  # The tree builder's dummy loads drive no net and an unused tie cell drives
  # a net without loads, so neither needs parasitics.
  proc annotation {} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
      error "view_timing.tcl: report_parasitic_annotation gave no driver counts"
    }
    set loaded 0
    set section ""
    foreach line [split $text \n] {
      if {[regexp {^Found \d+ unannotated} $line]} { set section whole }
      if {[regexp {^Found \d+ partially} $line]} { set section partial }
      if {$section ne "whole" || ![regexp {^ (\S+)\s*$} $line -> name]} continue
      set pin [get_pins -quiet $name]
      if {![llength $pin] && [llength [set port [get_ports -quiet $name]]]} {
        set pin [sta::get_port_pin_error port $port]
      }
      if {[llength $pin] != 1} {
        incr loaded
        measure unannotated $name
        continue
      }
      set net [pin_net $pin]
      if {$net eq "NULL" || $net eq ""} continue
      set pins [$net connected_pin_iterator]
      set has_load 0
      while {[$pins has_next]} {
        if {[[$pins next] is_load]} { set has_load 1 }
      }
      $pins finish
      if {$has_load} {
        incr loaded
        measure unannotated $name
      }
    }
    measure annotation $unannotated $partial $loaded
  }
}

# Read the libraries
views::progress "reading [llength $::env(VIEW_LIBERTY)] Liberty files"
foreach liberty $::env(VIEW_LIBERTY) {
  read_liberty $liberty
}
set time_scale [sta::unit_scale time]
if {abs($time_scale - 1e-12) > 1e-18} {
  error "view_timing.tcl: the libraries give a time unit of $time_scale s, not 1 ps"
}

# Read and link the netlists
foreach netlist $::env(VIEW_NETLISTS) {
  views::progress "reading $netlist"
  read_verilog $netlist
}
if {$views::session eq "netlist"} {
  set design $::env(VIEW_LEVEL)
} else {
  set design $::env(VIEW_LEVEL)_harness
}
link_design $design

if {$views::session eq "netlist"} {
  # Find the partition instances
  set spefs {}
  foreach {master spef} $::env(VIEW_PARTITIONS) {
    set instances [get_cells -quiet -filter "ref_name == $master" *]
    if {![llength $instances]} {
      error "view_timing.tcl: no instance of $master in $design"
    }
    foreach instance $instances {
      if {[$instance is_leaf]} {
        error "view_timing.tcl: [get_full_name $instance] is a library cell, not the netlist of $master"
      }
      views::measure partition $master [get_full_name $instance]
      lappend spefs [get_full_name $instance] $spef
    }
  }

  # Read one SPEF per level and instance
  if {$::env(VIEW_SPEF) ne ""} {
    set spefs [linsert $spefs 0 - $::env(VIEW_SPEF)]
  }
  foreach {path spef} $spefs {
    views::progress "reading parasitics $spef[expr {$path eq "-" ? "" : " for $path"}]"
    if {$path eq "-"} {
      read_spef $spef
    } else {
      read_spef -path $path $spef
    }
    views::measure spef $path $spef
  }
  if {[llength $spefs]} {
    views::annotation
  } else {
    views::measure parasitics none
  }

  # Read the constraints without port drivers
  # The top's constraints set a driver on every input whatever the switch
  # says, so set_driving_cell does nothing while they are read.
  set ::env(TIMING_MODEL_SDC) 1
  rename ::set_driving_cell ::views_set_driving_cell
  proc ::set_driving_cell {args} {}
  views::progress "reading $::env(VIEW_SDC)"
  read_sdc $::env(VIEW_SDC)
  rename ::set_driving_cell {}
  rename ::views_set_driving_cell ::set_driving_cell
  write_sdc -no_timestamp $::env(VIEW_SDC_COPY)
} else {
  # Clock the harness like the netlist, and load its ports the same way
  lassign $::env(VIEW_CLOCK) clock_name clock_period clock_port
  create_clock -name $clock_name -period $clock_period [get_ports $clock_port]
  source $::env(VIEW_ENVIRONMENT)
}

# Clock from the clock port with no latency before it
# The harness clock is propagated as well. OpenSTA takes a macro's internal
# clock tree delay (min_clock_tree_path, max_clock_tree_path) off every path
# of an ideal clock, which would move the view's checks and clock-to-output
# arcs by the partition's insertion delay.
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
sta::set_analysis_type_cmd on_chip_variation

if {[llength [all_clocks]] != 1} {
  error "view_timing.tcl: the ports are measured against exactly one clock, found [llength [all_clocks]]"
}
set clock [lindex [all_clocks] 0]
set clock_ports [lmap pin [get_property $clock sources] { get_full_name $pin }]
if {[llength $clock_ports] != 1} {
  error "view_timing.tcl: clock [get_name $clock] has [llength $clock_ports] source pins"
}
views::measure clock [get_name $clock] [format %.3f [get_property $clock period]] [lindex $clock_ports 0]

# List the ports
set inputs {}
foreach port [all_inputs] {
  views::measure port [get_full_name $port] input
  if {[get_full_name $port] ni $clock_ports} { lappend inputs $port }
}
set outputs [all_outputs]
foreach port $outputs {
  views::measure port [get_full_name $port] output
}

# Replace the port budgets by zero delays at the data ports
if {$views::session eq "netlist"} {
  unset_input_delay $inputs
  unset_output_delay $outputs
  unset_clock_uncertainty [all_clocks]
}
set_input_delay 0 -clock $clock $inputs
set_output_delay 0 -clock $clock $outputs

# Build the timing graph before the first arrival query
# In this sta the pin arrival property looks up the pin's vertex without
# building the graph, which the slack and slew properties do, so an arrival
# asked for first ends the session with a segmentation fault.
sta::find_requireds

# Measure the ports at every clock slew and input slew
views::port_figures $clock $clock_ports $inputs $outputs $::env(VIEW_CLOCK_SLEWS) $::env(VIEW_SLEWS)
views::slew_limits $inputs

views::measure seconds [expr {[clock seconds] - $views::start}]
puts "DONE"
