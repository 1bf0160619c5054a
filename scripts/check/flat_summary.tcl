lassign $argv folder modes corners
set failures {}

proc fail {text} {
  lappend ::failures $text
}

proc field {text pattern name} {
  if {![regexp -line $pattern $text -> value]} {
    error "no $name line"
  }
  return $value
}

set rows {}
foreach mode $modes {
  foreach corner $corners {
    set name ${mode}_$corner
    set path $folder/$name.rpt
    if {![file readable $path]} {
      fail "$name: no report, see $folder/$name.log"
      lappend rows [list $mode $corner - - - - missing]
      continue
    }
    set handle [open $path]
    set text [read $handle]
    close $handle
    if {[catch {
      if {[field $text {^flat timing (\S+ \S+)$} heading] ne "$mode $corner"} {
        error "heading names another mode or corner"
      }
      if {![regexp -line {^end of report$} $text] || ![regexp -line {^setup: worst paths$} $text] ||
          ![regexp -line {^hold: worst paths$} $text]} {
        error "report is incomplete"
      }
      set unmatched [field $text {^unmatched names (\d+)$} "unmatched names"]
      regexp -line {^unannotated nets (\d+) partly (\d+) unloaded (\d+)$} $text -> unannotated partial unloaded
      if {![info exists unloaded]} {
        error "no annotation line"
      }
      regexp -line {^setup WNS (\S+) TNS (\S+) ps$} $text -> setup_wns setup_tns
      regexp -line {^hold WNS (\S+) TNS (\S+) ps$} $text -> hold_wns hold_tns
      if {![info exists setup_wns] || ![info exists hold_wns] ||
          ![string is double -strict $setup_wns] || ![string is double -strict $hold_wns]} {
        error "slack lines not understood"
      }
      set result [field $text {^result (PASS|FAIL)$} result]
    } message]} {
      fail "$name: $message"
      lappend rows [list $mode $corner - - - - unread]
      unset -nocomplain unloaded setup_wns hold_wns
      continue
    }

    # The session's own verdict, and the figures judged again here
    foreach line [regexp -all -inline -line {^problem .*$} $text] {
      fail "$name: [string range $line 8 end]"
    }
    if {$result ne "PASS" && ![regexp -line {^problem } $text]} {
      fail "$name: failed without a stated problem"
    }
    if {$setup_wns < 0 || $hold_wns < 0 || $unmatched > 0 || $unannotated + $partial > 0} {
      if {$result eq "PASS"} {
        fail "$name: figures contradict its PASS"
      }
    }
    lappend rows [list $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns $result]
    unset unloaded setup_wns hold_wns
  }
}

set summary [open $folder/summary.txt w]
set heading [format "%-8s %-6s %10s %10s %10s %10s  %s" mode corner "setup WNS" "setup TNS" "hold WNS" "hold TNS" result]
foreach channel [list stdout $summary] {
  puts $channel $heading
  foreach row $rows {
    puts $channel [format "%-8s %-6s %10s %10s %10s %10s  %s" {*}$row]
  }
  puts $channel "(ps; reports and the five worst paths of each check in $folder/MODE_CORNER.rpt)"
  foreach text $failures {
    puts $channel "FAIL $text"
  }
  if {[llength $failures] > 0} {
    puts $channel "FLAT TIMING FAILED: [llength $failures]"
  } else {
    puts $channel "FLAT TIMING PASSED"
  }
}
close $summary
exit [expr {[llength $failures] > 0}]
