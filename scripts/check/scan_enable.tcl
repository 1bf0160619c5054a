set level $env(SCAN_ENABLE_LEVEL)
set database $env(SCAN_ENABLE_DB)
set sdc $env(SCAN_ENABLE_SDC)
set mode [file rootname [file tail $sdc]]
set report_file $env(SCAN_ENABLE_REPORT)

source flow/$level/setup.tcl
source flow/lib/openroad.tcl
set_thread_count 2

# DESIGN AT SS
read_views $macros slow
if {$level eq "tcc_top"} {
  read_partition $partition $partition_dir slow
}
read_db $database
set block [ord::get_db_block]

# MODE
# Port delays count from the mean clock arrival once a tree is built. The
# parasitics come after the SDC, whose output loads they must see.
set tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
if {$tree_built} {
  set ::clock_tree_built 1
}
read_sdc $sdc
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
set_parasitics
if {[info exists env(SCAN_ENABLE_SPEF)] && $env(SCAN_ENABLE_SPEF) ne ""} {
  read_spef $env(SCAN_ENABLE_SPEF)
} else {
  estimate_parasitics -placement
}

# SCAN ENABLE LOADS
# Every input pin that the port reaches through buffers and inverters: the SE
# pins, the scan-out gates and, at the top, the partitions' scan_en pins
set loads {}
set nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $nets] > 0} {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend next [$output getNet]
          }
        }
      } else {
        lappend loads [string map {\\ ""} "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  set nets $next
}
if {[llength $loads] == 0} {
  error "scan_en reaches no load in $database"
}

# PATHS FROM SCAN_EN
# A load is timed when some setup path from the port passes it or ends at
# it. Loads without a hold check are counted too, but they pass: the
# crossings drop the hold of paths into a clock that does not pulse.
set lines {}
set failed 0
foreach check {max min} name {setup hold} {
  set timed [dict create]
  set worst ""
  set ends [find_timing_paths -path_delay $check -from [get_ports scan_en] -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach end $ends {
    set slack [get_property $end slack]
    if {![string is double -strict $slack]} {
      error "slack $slack not understood"
    }
    if {$worst eq "" || $slack < [get_property $worst slack]} {
      set worst $end
    }
    foreach pin [[$end path] pins] {
      dict set timed [string map {\\ ""} [get_full_name $pin]] 1
    }
  }
  set untimed [lmap load $loads {expr {[dict exists $timed $load] ? [continue] : $load}}]
  set slack [expr {$worst eq "" ? "" : [get_property $worst slack]}]
  set slack_text [expr {$worst eq "" ? "none" : [format "%.1f ps" $slack]}]
  set covered [expr {$check eq "min" || [llength $untimed] == 0}]
  set verdict [expr {$covered && $worst ne "" && $slack >= 0 ? "PASS" : "FAIL"}]
  set failed [expr {$failed || $verdict eq "FAIL"}]
  set line [format "%s %s %s %s: %d loads of scan_en, %d untimed, worst slack %s" \
    $verdict $level $mode $name [llength $loads] [llength $untimed] $slack_text]
  puts $line
  lappend lines $line {*}[lmap load [lrange $untimed 0 4] {string cat "untimed " $load}]
  if {$worst ne ""} {
    sta::redirect_string_begin
    sta::report_path_ends [list $worst]
    lappend lines [sta::redirect_string_end]
  }
}

set report [open $report_file w]
puts $report [join $lines "\n"]
puts $report "result [expr {$failed ? "FAIL" : "PASS"}]"
close $report
