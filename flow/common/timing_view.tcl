# Timing view corrections

# Replace the checks of a written view by slew tables, and move its fast arcs
# The session must hold the level with its constraints, parasitics and
# propagated clock. With early_outputs set, the clock-to-output arcs move to
# the earliest path, for a view that serves hold.
namespace eval timing_view {}

proc timing_view::correct {view early_outputs} {
  # Characterise the input checks against input slew, with derates
  # write_timing_model gives each input one setup and one hold value at zero
  # input slew and with the derates set aside. The top then timed a quadrant
  # input 125 ps kinder than the netlist does, where a long top wire arrived
  # with 541 ps of slew at its HB3 input buffer (run top 13). The checks are
  # therefore measured here again with the derates in place, as the slack at
  # each input for an input delay of 0, once per slew, and written as tables.
  if {[llength [all_clocks]] != 1} {
    error "timing_view: the checks are measured against exactly one clock, found [llength [all_clocks]]"
  }
  set clock [lindex [all_clocks] 0]
  set period [get_property $clock period]
  set clock_ports [lmap pin [get_property $clock sources] { get_full_name $pin }]
  set data_inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} { lappend data_inputs $port }
  }
  unset_input_delay $data_inputs
  unset_output_delay [all_outputs]
  unset_clock_uncertainty [all_clocks]
  set slews {0 20 40 80 160 320 640 1280}
  set_input_delay 0 -clock $clock $data_inputs

  set margins {}
  foreach slew $slews {
    set_input_transition $slew $data_inputs
    foreach port $data_inputs {
      set name [get_full_name $port]
      foreach edge {rise fall} {
        set late [get_property $port slack_max_$edge]
        set early [get_property $port slack_min_$edge]
        dict lappend margins $name,setup,$edge [expr {abs($late) > 1e20 ? "" : $period - $late}]
        dict lappend margins $name,hold,$edge [expr {abs($early) > 1e20 ? "" : -$early}]
      }
    }
    puts "timing_view: input checks measured at $slew ps of input slew"
  }

  # Take the slew limit from the input cells
  # With the largest slew on every input, the worst slew slack of the level
  # is at an input buffer, so the limit found there is theirs.
  set slew_limit [sta::max_slew_check_limit]
  if {![string is double -strict $slew_limit] || $slew_limit <= 0 || $slew_limit > [lindex $slews end]} {
    error "timing_view: no usable slew limit at the inputs ($slew_limit)"
  }

  # Measure the spread between the latest and earliest clock-to-output paths
  # write_timing_model writes the latest path of each output, and Liberty has
  # one arc for both. The fast view serves hold, so its arcs are moved to the
  # earliest path, without derates, as the top derates them itself. The late
  # and early paths to an hlink output were 229.6 and 219.8 ps apart at FF, so a
  # link looked 10 ps better for hold at the top than flat (run quadrant 8).
  set spreads {}
  if {$early_outputs} {
    unset_input_delay $data_inputs
    unset_timing_derate
    set_output_delay 0 -clock $clock [all_outputs]
    foreach port [all_outputs] {
      set pin [sta::get_port_pin_error port $port]
      foreach edge {rise fall} {
        set late [get_property $pin arrival_max_$edge]
        set early [get_property $pin arrival_min_$edge]
        if {$late >= $early && $early > 0 && $late < 1e20} {
          dict set spreads [get_full_name $port],$edge [expr {$late - $early}]
        }
      }
    }
    puts "timing_view: clock-to-output spread measured at [dict size $spreads] output edges"
  }

  # Put the tables and the slew limit into the view
  set file [open $view]
  set text [read $file]
  close $file
  set index [join [lmap slew $slews { format %.5f $slew }] ", "]
  set lines {}
  set pin ""
  set check ""
  set replaced 0
  set shifted 0
  set limited 0
  set group ""
  foreach line [split $text \n] {
    if {[regexp {^\s*default_operating_conditions|^\s*lu_table_template\(template_1\)} $line] && ![info exists template_written]} {
      lappend lines "  default_max_transition : [format %.5f $slew_limit];"
      lappend lines "  lu_table_template(input_slew_check) \{"
      lappend lines "    variable_1 : constrained_pin_transition;"
      lappend lines "    index_1(\"$index\");"
      lappend lines "  \}"
      set template_written 1
    }
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} { set check "" }
    regexp {^\s*(?:pin|bus)\("([^"]+)"\)} $line -> group

    # Limit the slew at each signal input
    # OpenSTA applies default_max_transition to output pins only, so without
    # a limit on the pin the top would not check the slew at a partition input.
    if {[regexp {^(\s*)direction : input;$} $line -> indent] && $group ni {VDD VSS}} {
      lappend lines $line "${indent}max_transition : [format %.5f $slew_limit];"
      incr limited
      continue
    }
    regexp {timing_type : (setup|hold)_rising;} $line -> check
    if {[regexp {timing_type : rising_edge;} $line]} { set check output }

    # Move a clock-to-output arc to the earliest path
    if {$early_outputs && $check eq "output" && [regexp {^\s*cell_(rise|fall)\(} $line -> edge]} {
      if {![dict exists $spreads $pin,$edge]} {
        error "timing_view: no clock-to-output spread for $pin ($edge)"
      }
      set shift_arc [dict get $spreads $pin,$edge]
    }
    if {[info exists shift_arc] && [regexp {^(\s*values\(")([^"]*)("\);)$} $line -> head values tail]} {
      set values [join [lmap value [split $values ,] { format %.5f [expr {[string trim $value] - $shift_arc}] }] ","]
      lappend lines "$head$values$tail"
      unset shift_arc
      incr shifted
      continue
    }
    if {[regexp {^(\s*)(rise|fall)_constraint\(scalar\) \{$} $line -> indent edge] && $check ne ""} {
      if {![dict exists $margins $pin,$check,$edge] || "" in [dict get $margins $pin,$check,$edge]} {
        error "timing_view: no $check path from $pin ($edge) at some slew, though the view has an arc"
      }
      set values [join [lmap value [dict get $margins $pin,$check,$edge] { format %.5f $value }] ", "]
      lappend lines "$indent${edge}_constraint(input_slew_check) \{"
      lappend lines "$indent  index_1(\"$index\");"
      lappend lines "$indent  values(\"$values\");"
      set skip_values 1
      incr replaced
      continue
    }
    if {[info exists skip_values] && [regexp {^\s*values\(} $line]} {
      unset skip_values
      continue
    }
    lappend lines $line
  }
  if {![info exists template_written]} {
    error "timing_view: found no place for the slew table template in $view"
  }
  if {!$limited} {
    error "timing_view: found no input pin in $view"
  }
  if {[regexp {constraint\(scalar\)} [join $lines \n]]} {
    error "timing_view: a scalar check arc is left in $view"
  }
  set file [open $view w]
  puts -nonewline $file [join $lines \n]
  close $file
  puts "timing_view: $replaced check arcs as tables over [llength $slews] input slews, $limited inputs limited to [format %.0f $slew_limit] ps"
  if {$early_outputs} {
    puts "timing_view: $shifted clock-to-output tables moved to the earliest path"
  }
}
