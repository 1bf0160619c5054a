source scripts/handoff/design.tcl

set mode $env(HANDOFF_MODE)
set sdc $env(HANDOFF_TIMED_SDC)
set kind $env(HANDOFF_SDC_KIND)
set result $env(HANDOFF_RESULT)
file delete $result

# CONSTRAINTS
# The flow's SDC is read after the clock tree, as sign-off reads it. The
# hand-off SDC must stand alone: it may source nothing, and every name in it
# must exist in the netlist.
if {$kind eq "flow"} {
  set clock_tree_built 1
} elseif {$kind eq "handoff"} {
  set handle [open $sdc]
  set text [read $handle]
  close $handle
  if {[regexp -line {^\s*source\s} $text] || [string match "*-reference_pin*" $text]} {
    error "$sdc sources a file or names a reference pin"
  }
} else {
  error "SDC kind $kind not known"
}
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} message]
set sdc_log [sta::redirect_string_end]
puts -nonewline $sdc_log
if {$failed} {
  error "reading $sdc stopped: $message"
}
set warnings [regexp -all -line {^Warning} $sdc_log]
if {$warnings > 0} {
  error "reading $sdc gave $warnings warnings"
}
set unannotated [unannotated_nets]
if {$unannotated > 0} {
  error "the SPEF leaves $unannotated loaded nets unannotated"
}

# FIGURES
# Worst slack over all paths, and over the paths from inputs and to outputs,
# whose delays the hand-off SDC resolves. None means no such path.
# find_timing_paths gives one path for each path group, in the order of the
# groups, so the worst is the least of them.
proc worst {check args} {
  set worst none
  foreach end [find_timing_paths -path_delay $check {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if {![string is double -strict $slack]} {
      error "slack $slack not understood"
    }
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "none" ? $worst : [format %.4f $worst]}]
}

sta::redirect_string_begin
check_setup -unconstrained_endpoints
set unconstrained_log [sta::redirect_string_end]
set unconstrained 0
regexp {There (?:is|are) (\d+) unconstrained endpoints?} $unconstrained_log -> unconstrained

set handle [open $result w]
puts $handle "timing $level $mode $corner $kind $sdc"
foreach check {max min} name {setup hold} {
  puts $handle "$name [worst $check]"
  puts $handle "$name from inputs [worst $check -from [all_inputs]]"
  puts $handle "$name to outputs [worst $check -to [all_outputs]]"
}
puts $handle "unconstrained endpoints $unconstrained"
puts $handle "end"
close $handle
