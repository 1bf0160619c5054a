# TIMING VIEWS: LIMITS AT THE INPUT PINS
# write_timing_model gives a block's pins no max_transition, so a level that
# reads the view neither repairs nor checks the slew it delivers there, while
# the block's own cell behind each pin has the kit's limit. On run T8's top,
# read with no limit on the partitions' pins, 50 of them had more than 240 ps
# at SS (ctx_credit of u_port3 441 ps, into a BUFx2 limited to 320 ps). Every
# input pin and input bus of the view gets the limit, so that the reading level
# holds it as it holds its own cells'.
proc limit_input_transition {lib limit} {
  set handle [open $lib]
  set lines [split [read $handle] "\n"]
  close $handle
  set out {}
  set count 0
  foreach line $lines {
    if {[regexp {max_transition} $line]} {
      error "$lib already gives a max_transition: $line"
    }
    lappend out $line
    if {[regexp {^(\s*)direction\s*:\s*input\s*;\s*$} $line -> indent]} {
      lappend out "${indent}max_transition : $limit ;"
      incr count
    }
  }
  if {$count == 0} {
    error "$lib has no input pin"
  }
  set handle [open $lib w]
  puts -nonewline $handle [join $out "\n"]
  close $handle
  return $count
}

# TIMING VIEWS: ARCS FROM THE DERATED TIMING
# Slack and data arrival in ps of the worst path that the options select, or
# an empty list where they select none
proc worst_path {args} {
  set worst ""
  foreach end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set slack [sta::time_sta_ui [$end slack]]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [sta::time_sta_ui [$end data_arrival_time]]]
    }
  }
  return $worst
}

# The cell-delay derate that a level's SDC gives all its cells, early or late.
# The top applies it to the partition's delay arcs as to its own cells.
proc sdc_cell_derate {sdc kind} {
  set handle [open $sdc]
  set text [read $handle]
  close $handle
  set found [regexp -all -inline -line "^\\s*set_timing_derate\\s+-cell_delay\\s+-$kind\\s+(\\S+)\\s*\$" $text]
  if {[llength $found] != 2} {
    error "$sdc gives [expr {[llength $found] / 2}] unqualified -cell_delay -$kind derates, not one"
  }
  return [lindex $found 1]
}

proc output_table_load {lib} {
  set handle [open $lib]
  set text [read $handle]
  close $handle
  if {![regexp {variable_1 : total_output_net_capacitance;\s*index_1\("\s*([0-9.]+)} $text -> load]} {
    error "$lib has no output load table"
  }
  return $load
}

# arcs maps pin, timing type and rise or fall to ps. A scalar check becomes a
# table over the pin's slew, each point the larger of the measured value and
# the old one. A delay table, measured at its first load, moves by the
# difference there, down or up as direction says, and never the other way.
proc correct_arcs {lib arcs direction slews} {
  set handle [open $lib]
  set lines [split [read $handle] "\n"]
  close $handle
  set out {}
  set count 0
  set pin ""
  set type ""
  set rf ""
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set type ""
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> type]} {
    } elseif {[regexp {^(\s*)(rise|fall)_constraint\(scalar\)(.*)$} $line -> indent rf rest]} {
      if {[dict exists $arcs [list $pin $type $rf]]} {
        set line "${indent}${rf}_constraint(input_slew_check)$rest"
      }
    } elseif {[regexp {^\s*cell_(rise|fall)\(} $line -> rf]} {
    } elseif {[regexp {^\s*(rise|fall)_transition\(} $line]} {
      set rf ""
    } elseif {$rf ne "" && [dict exists $arcs [list $pin $type $rf]] &&
              [regexp {^(\s*)values\("([^"]+)"\);\s*$} $line -> indent values]} {
      set target [dict get $arcs [list $pin $type $rf]]
      set values [split [string map {" " ""} $values] ","]
      set first [lindex $values 0]
      if {[llength $values] == 1} {
        if {[llength $target] != [llength $slews]} {
          error "$pin $type $rf: [llength $target] measured points for [llength $slews] slews"
        }
        set table {}
        foreach value $target {
          lappend table [format %.5f [expr {max($first, $value)}]]
        }
        lappend out "${indent}index_1(\"[join $slews ", "]\");"
        set line "${indent}values(\"[join $table ,]\");"
        incr count
      } else {
        if {$direction eq "down"} {
          set shift [expr {min(0.0, $target - $first)}]
        } else {
          set shift [expr {max(0.0, $target - $first)}]
        }
        if {$shift != 0.0} {
          set moved {}
          foreach value $values {
            lappend moved [format %.5f [expr {$value + $shift}]]
          }
          set line "${indent}values(\"[join $moved ,]\");"
          incr count
        }
      }
      set rf ""
    } elseif {[regexp {^(\s*)type \(} $line -> indent] && ![info exists template_written]} {
      lappend out "${indent}lu_table_template(input_slew_check) \{"
      lappend out "${indent}  variable_1 : constrained_pin_transition;"
      lappend out "${indent}  index_1(\"[join $slews ", "]\");"
      lappend out "${indent}\}"
      set template_written 1
    }
    lappend out $line
  }
  set handle [open $lib w]
  puts -nonewline $handle [join $out "\n"]
  close $handle
  return $count
}
