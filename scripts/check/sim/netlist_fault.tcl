lassign $argv input_path output_path fault

set file [open $input_path]
set text [read $file]
close $file

# Position of one pin's connection in the text, and its net
proc connection {text instance pin} {
  set start [string first "\\$instance " $text]
  if {$start < 0} {
    set start [string first " $instance (" $text]
  }
  if {$start < 0} {
    error "instance $instance not found in $::input_path"
  }
  set end [string first ");" $text $start]
  if {![regexp -indices -start $start "\\.$pin\\((\[^)\]*)\\)" $text match net] || [lindex $match 1] > $end + 1} {
    error "instance $instance has no $pin connection"
  }
  return [list {*}$net [string range $text {*}$net]]
}

switch $fault {
  bypass {
    # The flop at POSITION takes the SI net of the flop before it, which
    # drops that flop from the chain and flips the chain's parity
    lassign [lrange $argv 3 end] chains_path chain position
    set file [open $chains_path]
    set members {}
    set current -1
    while {[gets $file line] >= 0} {
      if {[regexp {^chain (\d+) } $line - current]} {
        continue
      }
      if {$current == $chain && [regexp {^\d+ (\S+)} $line - name]} {
        lappend members [string map {\\ {}} $name]
      }
    }
    close $file
    if {$position < 2 || $position > [llength $members]} {
      error "chain $chain has [llength $members] flops, so position $position has no flop before it"
    }
    set dropped [lindex $members [expr {$position - 2}]]
    set follower [lindex $members [expr {$position - 1}]]
    lassign [connection $text $dropped SI] - - net
    lassign [connection $text $follower SI] first last old
    set text [string replace $text $first $last $net]
    puts "chain $chain: $follower takes SI from $net instead of $old, so $dropped drops out"
  }
  tie {
    # One pin of one instance held at a constant
    lassign [lrange $argv 3 end] instance pin value
    lassign [connection $text $instance $pin] first last old
    set text [string replace $text $first $last $value]
    puts "$instance: $pin tied to $value instead of $old"
  }
  hold {
    # One flop's D takes the flop's own QN, so it never leaves its start value
    lassign [lrange $argv 3 end] instance
    lassign [connection $text $instance QN] - - output
    lassign [connection $text $instance D] first last old
    set text [string replace $text $first $last $output]
    puts "$instance: D takes its own QN $output instead of $old"
  }
  default {
    error "unknown fault '$fault', expected bypass, tie or hold"
  }
}

set file [open $output_path w]
puts -nonewline $file $text
close $file
