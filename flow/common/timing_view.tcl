# Timing view corrections

# Replace the checks and clock-to-output arcs of a written view by measured tables
# The session must hold the level with its constraints, parasitics and
# propagated clock. With early_outputs set, the clock-to-output arcs follow
# the earliest path, for a view that serves hold.
namespace eval timing_view {}

# Return a 1-D table's value at one index, as the timer interpolates it
proc timing_view::table_value {index values at} {
  set last [expr {[llength $index] - 1}]
  set low 0
  while {$low < $last - 1 && $at > [lindex $index [expr {$low + 1}]]} { incr low }
  set high [expr {min($low + 1, $last)}]
  set x0 [lindex $index $low]
  set x1 [lindex $index $high]
  set y0 [lindex $values $low]
  set y1 [lindex $values $high]
  if {$x1 == $x0} { return $y0 }
  return [expr {$y0 + ($y1 - $y0) * ($at - $x0) / ($x1 - $x0)}]
}

# Measure the checks, arrivals and slews before the view is written
# write_timing_model leaves the session in a state that times some ports
# without their wires, and writes its clock-to-output tables at a level that
# depends on whether the timer had run before, so nothing is measured after it.
proc timing_view::measure {early_outputs} {
  variable measured
  set measured [dict create early_outputs $early_outputs]

  # Characterise the input checks against clock and input slew, with derates
  # write_timing_model gives each input one setup and one hold value at zero
  # slew on both pins and with the derates set aside. The top then timed a
  # quadrant input 125 ps kinder than the netlist does, where a long top wire
  # arrived with 541 ps of slew at its HB3 input buffer (run top 13), and a
  # quadrant's clock pin sees about 24 ps of slew from its H-tree tap, which
  # adds about 7 ps to its insertion delay. The checks are therefore measured
  # here again with the derates in place, as the slack at each input for an
  # input delay of 0, once per pair of slews, and written as tables.
  if {[llength [all_clocks]] != 1} {
    error "timing_view: the checks are measured against exactly one clock, found [llength [all_clocks]]"
  }
  set clock [lindex [all_clocks] 0]
  set period [get_property $clock period]
  set clock_names [lmap pin [get_property $clock sources] { get_full_name $pin }]
  set clock_ports [get_ports $clock_names]
  # Update the timing once before any query
  # A slack or arrival query as the first timing command of a session has
  # crashed the installed sta.
  sta::redirect_string_begin
  report_checks -path_delay max -format end
  sta::redirect_string_end

  set data_inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_names} { lappend data_inputs $port }
  }
  unset_input_delay $data_inputs
  unset_output_delay [all_outputs]
  unset_clock_uncertainty [all_clocks]
  set clock_slews {0 20 40 80 160}
  set slews {0 20 40 80 160 320 640 1280}
  set_input_delay 0 -clock $clock $data_inputs

  set margins {}
  foreach clock_slew $clock_slews {
    set_input_transition $clock_slew $clock_ports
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
    }
    puts "timing_view: input checks measured at $clock_slew ps of clock slew over [llength $slews] input slews"
  }

  # Take the slew limit from the input cells
  # With the largest slew on every input, the worst slew slack of the level
  # is at an input buffer, so the limit found there is theirs.
  set_input_transition 0 $clock_ports
  set slew_limit [sta::max_slew_check_limit]
  if {![string is double -strict $slew_limit] || $slew_limit <= 0 || $slew_limit > [lindex $slews end]} {
    error "timing_view: no usable slew limit at the inputs ($slew_limit)"
  }

  # Measure each output's arrival and slew against clock slew, without derates
  # write_timing_model builds an output arc from the last driver's own table
  # at a lumped load, so the wire after it is lost. scan_out[23] of run top 41
  # came out 23 ps early with 40 ps of slew, against 593 ps at the port. The
  # arcs are moved to the measured arrival and slew at the constraints' load,
  # the latest for setup or the earliest for hold, and the top derates them.
  unset_input_delay $data_inputs
  unset_timing_derate
  set_output_delay 0 -clock $clock [all_outputs]
  set path [expr {$early_outputs ? "min" : "max"}]
  set targets {}
  foreach clock_slew $clock_slews {
    set_input_transition $clock_slew $clock_ports
    foreach port [all_outputs] {
      set pin [sta::get_port_pin_error port $port]
      foreach edge {rise fall} {
        set arrival [get_property $pin arrival_${path}_$edge]
        set slew [get_property $pin slew_${path}_$edge]
        if {abs($arrival) > 1e20} {
          set arrival ""
        }
        dict lappend targets [get_full_name $port],cell_$edge $arrival
        dict lappend targets [get_full_name $port],${edge}_transition $slew
      }
    }
    puts "timing_view: outputs measured at $clock_slew ps of clock slew"
  }
  set_input_transition 0 $clock_ports

  # Read the constraints' output loads
  set sdc_file [file tempfile sdc_path timing_view_loads.sdc]
  close $sdc_file
  set sdc_file $sdc_path
  write_sdc -no_timestamp $sdc_file
  set file [open $sdc_file]
  set loads {}
  foreach line [split [read $file] \n] {
    if {[regexp {^set_load -pin_load (\S+) \[get_ports \{([^\}]+)\}\]$} $line -> load name]
        || [regexp {^set_load -pin_load (\S+) \[get_ports (\S+)\]$} $line -> load name]} {
      dict set loads $name $load
    }
  }
  close $file
  file delete $sdc_file

  dict set measured clock_slews $clock_slews
  dict set measured slews $slews
  dict set measured margins $margins
  dict set measured slew_limit $slew_limit
  dict set measured targets $targets
  dict set measured loads $loads
}

# Put the measured tables and the slew limit into a written view
proc timing_view::correct {view} {
  variable measured
  if {![info exists measured]} {
    error "timing_view: nothing measured before $view was written"
  }
  dict with measured {}
  unset measured

  set file [open $view]
  set text [read $file]
  close $file
  set clock_index [join [lmap slew $clock_slews { format %.5f $slew }] ", "]
  set index [join [lmap slew $slews { format %.5f $slew }] ", "]
  set lines {}
  set pin ""
  set check ""
  set replaced 0
  set moved 0
  set limited 0
  set clamped 0
  set group ""
  set template ""
  foreach line [split $text \n] {
    if {[regexp {^\s*default_operating_conditions|^\s*lu_table_template\(template_1\)} $line] && ![info exists template_written]} {
      lappend lines "  default_max_transition : [format %.5f $slew_limit];"
      lappend lines "  lu_table_template(slew_check) \{"
      lappend lines "    variable_1 : related_pin_transition;"
      lappend lines "    variable_2 : constrained_pin_transition;"
      lappend lines "    index_1(\"$clock_index\");"
      lappend lines "    index_2(\"$index\");"
      lappend lines "  \}"
      set template_written 1
    }

    # Give each load template a twin with the clock slew first
    if {[regexp {^\s*lu_table_template\((template_\d+)\) \{$} $line -> template]} {
      set template_index ""
    }
    if {$template ne ""} {
      regexp {^\s*index_1\("([^"]*)"\);$} $line -> template_index
    }
    if {$template ne "" && [regexp {^\s*\}$} $line]} {
      if {$template_index eq ""} { error "timing_view: template $template has no index" }
      lappend lines $line
      lappend lines "  lu_table_template(${template}_clock) \{"
      lappend lines "    variable_1 : input_net_transition;"
      lappend lines "    variable_2 : total_output_net_capacitance;"
      lappend lines "    index_1(\"$clock_index\");"
      lappend lines "    index_2(\"$template_index\");"
      lappend lines "  \}"
      set template ""
      continue
    }

    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set check ""
      set pin_cap ""
    }
    regexp {^\s*(?:pin|bus)\("([^"]+)"\)} $line -> group
    regexp {^\s*capacitance : ([-0-9.eE+]+);} $line -> pin_cap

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

    # Move a clock-to-output table to the measured arrival or slew
    if {$check eq "output" && [regexp {^(\s*)(cell_rise|cell_fall|rise_transition|fall_transition)\((template_\d+)\) \{$} $line -> indent table load_template]} {
      if {![dict exists $targets $pin,$table] || "" in [dict get $targets $pin,$table]} {
        error "timing_view: no measured $table at $pin"
      }
      set arc_table $table
      set arc_indent $indent
      lappend lines "$indent$table\(${load_template}_clock) \{"
      continue
    }
    if {[info exists arc_table] && [regexp {^(\s*)index_1\("([^"]*)"\);$} $line -> indent load_text]} {
      set load_index [lmap value [split $load_text ,] { string trim $value }]
      lappend lines "${indent}index_1(\"$clock_index\");" "${indent}index_2(\"$load_text\");"
      continue
    }
    if {[info exists arc_table] && [regexp {^(\s*)values\("([^"]*)"\);$} $line -> indent value_text]} {
      if {$pin_cap eq "" || ![info exists load_index]} {
        error "timing_view: no load index or pin capacitance at $pin"
      }
      if {![dict exists $loads $pin]} {
        error "timing_view: the constraints give $pin no load"
      }
      set external [dict get $loads $pin]
      set values [lmap value [split $value_text ,] { string trim $value }]
      set written [table_value $load_index $values [expr {$pin_cap + $external}]]
      set rows {}
      foreach target [dict get $targets $pin,$arc_table] {
        set row {}
        foreach value $values {
          set moved_value [expr {$value + $target - $written}]
          if {[string match *transition $arc_table] && $moved_value < 1.0} {
            set moved_value 1.0
            incr clamped
          }
          lappend row [format %.5f $moved_value]
        }
        lappend rows "\"[join $row ", "]\""
      }
      lappend lines "${indent}values([join $rows ", "]);"
      unset arc_table load_index
      incr moved
      continue
    }

    if {[regexp {^(\s*)(rise|fall)_constraint\(scalar\) \{$} $line -> indent edge] && $check in {setup hold}} {
      if {![dict exists $margins $pin,$check,$edge] || "" in [dict get $margins $pin,$check,$edge]} {
        error "timing_view: no $check path from $pin ($edge) at some slew, though the view has an arc"
      }
      set rows {}
      set margin [dict get $margins $pin,$check,$edge]
      for {set start 0} {$start < [llength $margin]} {incr start [llength $slews]} {
        set row [lrange $margin $start [expr {$start + [llength $slews] - 1}]]
        lappend rows "\"[join [lmap value $row { format %.5f $value }] ", "]\""
      }
      lappend lines "$indent${edge}_constraint(slew_check) \{"
      lappend lines "$indent  index_1(\"$clock_index\");"
      lappend lines "$indent  index_2(\"$index\");"
      lappend lines "$indent  values([join $rows ", "]);"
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
  if {[regexp -line {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(template_\d+\) \{$} [join $lines \n]]} {
    error "timing_view: an output table without clock slew is left in $view"
  }
  set file [open $view w]
  puts -nonewline $file [join $lines \n]
  close $file
  puts "timing_view: $replaced check arcs as tables over [llength $clock_slews] clock and [llength $slews] input slews, $limited inputs limited to [format %.0f $slew_limit] ps"
  puts "timing_view: $moved clock-to-output tables moved to the [expr {$early_outputs ? "earliest" : "latest"}] path at [llength $clock_slews] clock slews, $clamped transition values held at 1 ps"
}
