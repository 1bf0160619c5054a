source flow/lib/kit.tcl

set mode $env(FLAT_MODE)
set corner $env(FLAT_CORNER)
set report_file $env(FLAT_REPORT)
file delete $report_file
set top_netlist $env(FLAT_TOP_NETLIST)
set port_netlist $env(FLAT_PORT_NETLIST)
set top_spef $env(FLAT_TOP_SPEF)
set port_spef $env(FLAT_PORT_SPEF)
set sdc $env(FLAT_SDC)
set propagated [expr {$env(FLAT_CLOCKS) eq "propagated"}]
set problems {}

proc problem {text} {
  lappend ::problems $text
  puts "PROBLEM $text"
}

proc ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

# An empty SPEF name means none, which leaves every net unannotated
foreach file [list $top_netlist $port_netlist $sdc $top_spef $port_spef] {
  if {$file ne "" && ![file readable $file]} {
    error "missing input $file"
  }
}

# LIBRARIES
# One corner per session, as sign-off times it. The macros have only a
# typical view, which serves both corners. Message 1212 (a timing group on an
# output port) is the one that the kit's own setup suppresses.
suppress_msg 1212
foreach lib [kit_libs [dict get {slow SS fast FF} $corner]] {
  read_liberty $lib
}
foreach macro {fakeregfile_128x64 fakeram7_256x256} {
  read_liberty [macro_lib $macro]
}

# NETLISTS
# The partition's module is linked into every copy, so nothing is left as a
# black box.
read_verilog $top_netlist
read_verilog $port_netlist
link_design -no_black_boxes tcc_top
set copies [lsort [lmap cell [get_cells -filter "ref_name == tcc_port" *] {get_full_name $cell}]]
if {$copies ne {u_port0 u_port1 u_port2 u_port3}} {
  error "partition copies are {$copies}, expected u_port0 to u_port3"
}

# PARASITICS
# The top's SPEF goes first. Each copy's SPEF then joins its port nets to the
# top's nets through the partition pins.
if {$top_spef ne ""} {
  read_spef $top_spef
}
if {$port_spef ne ""} {
  foreach copy $copies {
    read_spef -path $copy $port_spef
  }
}

# CONSTRAINTS
# The SDC is read as it stands, and every name in it must exist in the flat
# netlist: a warning that some object was not found fails the mode.
if {$propagated} {
  set clock_tree_built 1
}
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} message]
set sdc_log [sta::redirect_string_end]
puts -nonewline $sdc_log
if {$failed} {
  problem "reading $sdc stopped: $message"
}
set unmatched [regexp -all -line {^Warning.*not found} $sdc_log]
if {$unmatched > 0} {
  problem "$sdc names objects that the flat netlist lacks ($unmatched warnings)"
}

# The top's SDC derates its own log macros. The partitions' register files
# have only a typical view too, so they get the same 10% here.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]
if {$propagated} {
  set_propagated_clock [all_clocks]
}

# ANNOTATION
# A driver whose net reaches no load, such as an unused input port, has
# nothing to time and is listed apart.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
set unloaded {}
set partial 0
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $annotation -> count names partial]} {
  problem "annotation report not understood"
} else {
  foreach name [split [string trim $names] \n] {
    set name [string trim $name]
    if {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
    } else {
      set net [get_nets -quiet -of_objects [get_pins $name]]
    }
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
      lappend unloaded $name
    } else {
      lappend unannotated $name
    }
  }
  if {[llength $unannotated] + [llength $unloaded] != $count} {
    problem "annotation report lists [llength $unannotated] + [llength $unloaded] drivers, not $count"
  }
  if {[llength $unannotated] + $partial > 0} {
    problem "[llength $unannotated] nets unannotated, $partial partly, first [join [lrange $unannotated 0 4] ", "]"
  }
}

# SLACK
set setup_wns [sta::worst_slack_cmd max]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
set hold_tns [sta::total_negative_slack_cmd min]
# The worst slack is INF where nothing is constrained
foreach {check wns} [list setup $setup_wns hold $hold_wns] {
  if {$wns > 1.0} {
    problem "no $check path is constrained"
  } elseif {$wns < 0} {
    problem "$check slack [ps $wns] ps"
  }
}

# REPORT
set report [open $report_file w]
puts $report "flat timing $mode $corner"
puts $report "netlists $top_netlist $port_netlist"
puts $report "parasitics [expr {$top_spef eq "" ? "none" : $top_spef}] [expr {$port_spef eq "" ? "none" : $port_spef}]"
puts $report "constraints $sdc"
puts $report "clocks [expr {$propagated ? "propagated" : "ideal"}]"
puts $report "unmatched names $unmatched"
puts $report "unannotated nets [llength $unannotated] partly $partial unloaded [llength $unloaded]"
puts $report "setup WNS [ps $setup_wns] TNS [ps $setup_tns] ps"
puts $report "hold WNS [ps $hold_wns] TNS [ps $hold_tns] ps"
foreach text $problems {
  puts $report "problem $text"
}
puts $report "result [expr {[llength $problems] ? "FAIL" : "PASS"}]"
close $report

# FIVE WORST PATHS
# Of each check, over every path group
foreach check {max min} {
  set ends [find_timing_paths -path_delay $check -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
  sta::redirect_file_append_begin $report_file
  puts "\n[dict get {max setup min hold} $check]: worst paths"
  sta::report_path_ends [lrange $ends 0 4]
  sta::redirect_file_end
}
sta::redirect_file_append_begin $report_file
puts "\n$annotation"
puts "end of report"
sta::redirect_file_end
