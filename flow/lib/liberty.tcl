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
