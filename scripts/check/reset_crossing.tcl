yosys -import
source flow/tcc_top/setup.tcl

set netlist $env(RDC_NETLIST)
set report_file $env(RDC_REPORT)
file delete $report_file
set rdc_top [expr {[info exists env(RDC_TOP)] ? $env(RDC_TOP) : $top}]
set work [file rootname $report_file]
file mkdir $work

# The reset port, the clocks that sample it, and the test inputs at their
# functional values
set reset_port hresetn
set clock_ports [expr {[info exists env(RDC_CLOCKS)] ? $env(RDC_CLOCKS) : {clk_core hclk tck}}]
set held_inputs {scan_en 0 test_mode 0}

# Hard macros and partitions are cut: their outputs are free inputs of the
# analysis, and nothing passes through them in one cycle.
set cut_cells [list {*}$macros {*}$partition_macros $partition]

set problems {}

# REPORT
# Written at the end, or as soon as the netlist cannot be analysed
set counts {reset 0 listed 0 first 0 kept 0 inactive 0}
set rows {}
set mixed_rows {}
set single 0
proc finish {} {
  global report_file reset_port rdc_top netlist held_inputs clock_ports counts rows mixed_rows single listed problems
  set ::report [open $report_file w]
  say "reset crossing of $reset_port in $rdc_top, $netlist"
  say "held: [join [lmap {port value} $held_inputs {string cat $port " " $value}] {, }]; clocks rising: $clock_ports"
  say ""
  say [format "%-62s %5d" "state elements that $reset_port reaches through logic" [tcl::mathop::+ {*}[dict values $counts]]]
  say [format "%-62s %5d" "  reset by it (constant next value with $reset_port at 0)" [dict get $counts reset]]
  say [format "%-62s %5d" "  listed synchronizer first stages" [dict get $counts listed]]
  say [format "%-62s %5d" "  first stages fed by $reset_port alone, not listed" [dict get $counts first]]
  say [format "%-62s %5d" "  not reset by it" [dict get $counts kept]]
  say [format "%-62s %5d" "  clock not active at the rising edge, not decided" [dict get $counts inactive]]
  say [format "%-62s %5d" "state elements not reset by it that read flops it resets" [expr {$single + [llength $mixed_rows]}]]
  say [format "%-62s %5d" "  one of them" $single]
  say [format "%-62s %5d" "  two or more" [llength $mixed_rows]]

  set texts [dict create listed listed first "first stage, not listed" kept "not reset by $reset_port" \
    inactive "clock not active, not decided"]
  if {[llength $rows] > 0} {
    say ""
    say [format "%-48s %-22s %-9s %s" instance cell "input" verdict]
    foreach row [lsort -dictionary -index 0 $rows] {
      lassign $row instance type inputs verdict
      set text [dict get $texts $verdict]
      if {$verdict eq "listed"} {
        append text ": [dict get $listed $instance]"
      }
      say [format "%-48s %-22s %-9s %s" $instance $type $inputs $text]
    }
  }
  if {[llength $mixed_rows] > 0} {
    say ""
    say [format "%-48s %-22s %-9s %s" instance cell "input" "flops that $reset_port resets, read by it"]
    foreach row [lsort -dictionary -index 0 $mixed_rows] {
      lassign $row instance type inputs reset_flops
      say [format "%-48s %-22s %-9s %s" $instance $type $inputs [join $reset_flops {, }]]
    }
  }
  foreach problem $problems {
    say "ERROR $problem"
  }

  set offending [expr {[dict get $counts first] + [dict get $counts kept] + [dict get $counts inactive]}]
  say ""
  say "$offending state elements that $reset_port reaches but does not reset"
  say "[llength $mixed_rows] state elements that read two or more flops that $reset_port resets"
  if {$offending == 0 && [llength $mixed_rows] == 0 && [llength $problems] == 0} {
    say "RDC CHECK PASSED"
    close $::report
  } else {
    say "RDC CHECK FAILED"
    close $::report
    exit 1
  }
}

proc say {text} {
  puts $::report $text
  puts $text
}

# LISTED SYNCHRONIZERS
# One line per first stage: the instance name, then the reason. A listed
# stage passes only if its next value follows the reset port alone.
set listed {}
if {[info exists env(RDC_SYNCHRONIZERS)]} {
  set file [open $env(RDC_SYNCHRONIZERS)]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {![regexp {^\s*(\S+)\s+(\S.*)$} $line -> name reason]} {
      lappend problems "synchronizer list line without a reason: $line"
      continue
    }
    dict set listed $name $reason
  }
  close $file
}

# CELL FUNCTIONS
# Cells without a function in the Liberty, the clock gates among them, are
# left out here and are unknown to the netlist reader unless modelled below.
foreach lib [kit_libs TT] {
  read_liberty -ignore_miss_func -overwrite $lib
}
write_rtlil $work/liberty.il

set clock_gates {}
foreach {vt suffix} $vt_flavours {
  set file [open $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib]
  foreach {match name} [regexp -all -inline {cell\s*\(\s*(ICG\w+)\s*\)} [read $file]] {
    lappend clock_gates $name
  }
  close $file
}
if {[llength $clock_gates] == 0} {
  error "no clock gate cells found in the kit's Liberty"
}

# The scan flops' next state is written in the Liberty as the sum of products
# "(!D * !SE) + (!D * !SI) + (SE * !SI)", a multiplexer with its consensus term
# (!D * !SI). With scan_en held at 0 that term keeps SI in the cone of the
# next value, although it adds no function: a scan link from a flop that
# hresetn resets would count as a second reset flop read. Each scan flop's
# next state is therefore modelled as the multiplexer that the function
# equals, SE ? !SI : !D, and the check stops unless every scan flop of the kit
# has exactly that function.
set scan_function "(!D * !SE) + (!D * !SI) + (SE * !SI)"
set scan_flops {}
foreach {vt suffix} $vt_flavours {
  set file [open $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib]
  set text [read $file]
  close $file
  foreach {match name} [regexp -all -inline {cell\s*\(\s*(SDF\w+)\s*\)} $text] {
    set start [string first $match $text]
    set next [string first "cell (" $text [expr {$start + [string length $match]}]]
    set body [string range $text $start [expr {$next < 0 ? "end" : $next - 1}]]
    set function ""
    if {![regexp {next_state\s*:\s*"([^"]*)"} $body -> function] || $function ne $scan_function} {
      error "$name: next state \"$function\", not \"$scan_function\""
    }
    lappend scan_flops $name
  }
}
if {[llength $scan_flops] == 0} {
  error "no scan flop cells found in the kit's Liberty"
}

# ANALYSIS MODELS
# Every state element becomes a multiplexer that gives its value after the
# rising edge of the clocks: the new value where its clock or enable is
# active, else its present value, which stays a free input. Each one's present
# value (tcc_state_N), next value (tcc_next_N) and clock (tcc_clock_N) are
# kept by name, and so are the inputs of every sequential cell.
proc state_model {type index connections} {
  set d [dict get $connections D]
  set q [dict get $connections Q]
  set next "\\tcc_next_$index"
  set clock "\\tcc_clock_$index"
  set clocked "\$tcc_clocked_$index"
  set state "\\tcc_state_$index"
  set lines [list "  attribute \\keep 1" "  wire $next" "  attribute \\keep 1" "  wire $clock" "  wire $clocked" \
    "  attribute \\keep 1" "  wire $state" "  connect $state $q"]

  if {[regexp {^\$_DFF_([PN])_$} $type -> clock_polarity]} {
    set enable [dict get $connections C]
  } elseif {[regexp {^\$_DLATCH_([PN])_$} $type -> clock_polarity]} {
    set enable [dict get $connections E]
  } elseif {[regexp {^\$_DFFSR_([PN])([PN])([PN])_$} $type -> clock_polarity set_polarity reset_polarity]} {
    set enable [dict get $connections C]
  } else {
    return {}
  }

  if {$clock_polarity eq "P"} {
    lappend lines "  connect $clock $enable"
  } else {
    lappend lines "  cell \$_NOT_ \$tcc_clock_$index" "    connect \\A $enable" "    connect \\Y $clock" "  end"
  }
  lappend lines "  cell \$_MUX_ \$tcc_mux_$index" "    connect \\A $q" "    connect \\B $d" "    connect \\S $clock" \
    "    connect \\Y $clocked" "  end"
  if {![string match {$_DFFSR_*} $type]} {
    lappend lines "  connect $next $clocked"
    return $lines
  }

  # Asynchronous set, then reset, which wins
  set set_value "\$tcc_set_$index"
  lappend lines "  wire $set_value" "  cell \$_MUX_ \$tcc_set_mux_$index"
  if {$set_polarity eq "P"} {
    lappend lines "    connect \\A $clocked" "    connect \\B 1'1"
  } else {
    lappend lines "    connect \\A 1'1" "    connect \\B $clocked"
  }
  lappend lines "    connect \\S [dict get $connections S]" "    connect \\Y $set_value" "  end"
  lappend lines "  cell \$_MUX_ \$tcc_reset_mux_$index"
  if {$reset_polarity eq "P"} {
    lappend lines "    connect \\A $set_value" "    connect \\B 1'0"
  } else {
    lappend lines "    connect \\A 1'0" "    connect \\B $set_value"
  }
  lappend lines "    connect \\S [dict get $connections R]" "    connect \\Y $next" "  end"
  return $lines
}

set file [open $work/liberty.il]
set library [split [read $file] "\n"]
close $file

set sequential {}
set input_pins {}
set models [open $work/models.il w]
set module {}
foreach line $library {
  if {[regexp {^module \\(\S+)$} $line -> module]} {
    set body {}
    set inputs {}
    set states {}
    set cell {}
  } elseif {$module eq {} || [regexp {^  attribute } $line]} {
    continue
  } elseif {$cell ne {}} {
    if {[regexp {^    connect \\(\S+) (.+)$} $line -> port signal]} {
      dict set connections $port $signal
    }
    lappend cell $line
    if {$line eq "  end"} {
      if {[regexp {^  cell \$_(DFF|DLATCH|SR|ALDFF)} [lindex $cell 0]]} {
        lappend states [list [lindex $cell 0 1] $connections]
      } else {
        lappend body {*}$cell
      }
      set cell {}
    }
  } elseif {[regexp {^  cell } $line]} {
    set cell [list $line]
    set connections {}
  } elseif {[regexp {^  wire input \d+ \\(\S+)$} $line -> pin]} {
    lappend inputs $line
    dict lappend input_pins $module $pin
  } elseif {$line eq "end"} {
    if {[llength $states] > 0} {
      if {$module in $scan_flops} {
        # The Liberty's ff gives two state cells, IQN and its inverse, both
        # loaded from the one next-state function
        set functions [lsort -unique [lmap state $states {dict get [lindex $state 1] D}]]
        if {[llength $functions] != 1} {
          error "$module: its state cells load [llength $functions] next-state functions, one expected"
        }
        lappend body "  wire \$tcc_scan_not_d" "  wire \$tcc_scan_not_si" "  wire \$tcc_scan_next" \
          "  cell \$_NOT_ \$tcc_scan_inv_d" "    connect \\A \\D" "    connect \\Y \$tcc_scan_not_d" "  end" \
          "  cell \$_NOT_ \$tcc_scan_inv_si" "    connect \\A \\SI" "    connect \\Y \$tcc_scan_not_si" "  end" \
          "  cell \$_MUX_ \$tcc_scan_mux" "    connect \\A \$tcc_scan_not_d" "    connect \\B \$tcc_scan_not_si" \
          "    connect \\S \\SE" "    connect \\Y \$tcc_scan_next" "  end"
        set states [lmap state $states {
          lassign $state state_type state_connections
          dict set state_connections D "\$tcc_scan_next"
          list $state_type $state_connections
        }]
      }
      set index 0
      foreach state $states {
        set lines [state_model {*}[lreplace $state 1 0 $index]]
        if {$lines eq {}} {
          error "$module: no model for [lindex $state 0]"
        }
        lappend body {*}$lines
        incr index
      }
      dict set sequential $module $index
      set inputs [lmap input $inputs {string cat "  attribute \\keep 1\n" $input}]
    }
    if {$module ni $clock_gates} {
      puts $models "module \\$module\n[join [list {*}$inputs {*}$body] \n]\nend"
    }
    set module {}
  } else {
    lappend body $line
  }
}

# The enable latch of a clock gate takes ENA or SE at the rising edge of CLK,
# and GCLK follows that value while CLK is high.
foreach name $clock_gates {
  puts $models "module \\$name
  wire input 1 \\CLK
  attribute \\keep 1
  wire input 2 \\ENA
  attribute \\keep 1
  wire input 3 \\SE
  wire output 4 \\GCLK
  attribute \\keep 1
  wire \\tcc_next_0
  attribute \\keep 1
  wire \\tcc_clock_0
  connect \\tcc_clock_0 1'1
  cell \$_OR_ \$tcc_enable
    connect \\A \\ENA
    connect \\B \\SE
    connect \\Y \\tcc_next_0
  end
  cell \$_AND_ \$tcc_gate
    connect \\A \\CLK
    connect \\B \\tcc_next_0
    connect \\Y \\GCLK
  end
end"
  dict set sequential $name 1
  dict set input_pins $name {CLK ENA SE}
}
close $models

# NETLIST
design -reset
read_rtlil $work/models.il
read_verilog $netlist
hierarchy -top $rdc_top

foreach port [list $reset_port {*}$clock_ports {*}[dict keys $held_inputs]] {
  if {[llength [tee -q -s result.string select -list $rdc_top/i:$port]] != 1} {
    lappend problems "no input port $port"
  }
}
if {[llength $problems] > 0} {
  finish
}

# Sequential instances by name, before their cells are flattened away
set instance_types {}
foreach type [dict keys $sequential] {
  foreach name [tee -q -s result.string select -list $rdc_top/t:$type] {
    dict set instance_types [string range $name [string length $rdc_top/] end] $type
  }
}

# Scan and test inputs become constants, which opt_expr carries through. This
# is done before flattening, while each port's wire alone drives the cell pins.
yosys cd $rdc_top
foreach {port value} $held_inputs {
  delete -input w:$port
  connect -set $port 1'$value
}
flatten
set unknown [tee -q -s result.string select -list t:* t:\$* %d {*}[concat {*}[lmap type $cut_cells {list t:$type %d}]]]
if {[llength $unknown] > 0} {
  lappend problems "[llength $unknown] cells of unknown type, first [lindex $unknown 0]"
  finish
}
foreach type $cut_cells {
  set pins [tee -q -s result.string select -list w:$reset_port %co* t:$type %i]
  if {[llength $pins] > 0} {
    lappend problems "$reset_port reaches [lindex $pins 0], which is not analysed"
  }
  delete t:$type
}

opt_expr -mux_undef
opt_clean
design -save full

# FORWARD CONE
# Every state element whose next value hresetn reaches through logic alone,
# with the inputs by which it does
select -set cone w:$reset_port %co*
set reached {}
set reached_inputs {}
foreach wire [tee -q -s result.string select -list @cone] {
  set wire [string range $wire [string length $rdc_top/] end]
  if {[regexp {^(.*)\.tcc_next_(\d+)$} $wire -> instance state]} {
    dict lappend reached $instance $state
  } elseif {[regexp {^(.*)\.([A-Z][A-Z0-9]*)$} $wire -> instance pin]} {
    dict lappend reached_inputs $instance $pin
  }
}
foreach instance [dict keys $reached] {
  if {![dict exists $instance_types $instance]} {
    lappend problems "$instance: next value reached but the instance was not found in the netlist"
  }
}

# The rest of the analysis runs on the cone of those next values alone
set probes {}
foreach instance [lsort -dictionary [dict keys $reached]] {
  foreach state [lsort -unique [dict get $reached $instance]] {
    set probe tcc_probe_[dict size $probes]
    yosys rename "$instance.tcc_next_$state" $probe
    yosys rename "$instance.tcc_clock_$state" ${probe}_clock
    dict set probes $probe [list $instance $state]
  }
}
if {[dict size $probes] > 0} {
  select -set analysed w:tcc_probe_* %ci* w:$reset_port %u
  foreach port $clock_ports {
    select -set analysed @analysed w:$port %u
  }
  delete @analysed %n
}

# PROOFS
# prove SIGNAL VALUE CONSTRAINTS: 1 when SIGNAL always has VALUE, 0 when not
proc prove {signal value constraints} {
  set result [tee -q -s result.string sat {*}$constraints -prove $signal $value]
  if {[string match "*SAT proof finished - no model found: SUCCESS!*" $result]} {
    return 1
  }
  if {[string match "*SAT proof finished - model found: FAIL!*" $result]} {
    return 0
  }
  error "sat gave no verdict on $signal"
}

set clocks_rising {}
foreach port $clock_ports {
  lappend clocks_rising -set $port 1
}
set reset_low [list -set $reset_port 0 {*}$clocks_rising]
set reset_high [list -set $reset_port 1 {*}$clocks_rising]

# A next value that is a constant with the reset low is put right by the
# second low edge. If it is the opposite constant with the reset high, the
# element samples the port alone, as a synchronizer's first stage does.
set verdicts {}
dict for {probe where} $probes {
  lassign $where instance state
  set verdict kept
  foreach value {0 1} {
    if {[prove $probe $value $reset_low]} {
      set verdict [expr {[prove $probe [expr {1 - $value}] $reset_high] ? "first" : "reset"}]
      break
    }
  }
  if {$verdict eq "kept" && [prove ${probe}_clock 0 $clocks_rising]} {
    set verdict inactive
  }
  dict lappend verdicts $instance $verdict
}

# VERDICTS
# An instance takes the worst verdict of its state elements
set order {reset first kept inactive}
set first_stages {}
dict for {instance states} $verdicts {
  set verdict [lindex $order [tcl::mathfunc::max {*}[lmap state $states {lsearch $order $state}]]]
  if {$verdict eq "first"} {
    lappend first_stages $instance
    if {[dict exists $listed $instance]} {
      set verdict listed
    }
  }
  dict incr counts $verdict
  if {$verdict ne "reset"} {
    set inputs [expr {[dict exists $reached_inputs $instance] ? [lsort -unique [dict get $reached_inputs $instance]] : {}}]
    lappend rows [list $instance [dict get $instance_types $instance] [join $inputs ,] $verdict]
  }
}
foreach name [dict keys $listed] {
  if {$name ni $first_stages} {
    lappend problems "listed synchronizer $name is not a first stage fed by $reset_port"
  }
}
if {[dict get $counts reset] == 0} {
  lappend problems "$reset_port resets no state element"
}

# SECOND EDGE
# The flops that hresetn resets may each see its assertion at that edge or
# not. At the next edge, a state element that it does not reset must read at
# most one of them, or it can act on a mixture of their decisions. The cone is
# taken structurally on the whole design with the test inputs held, so logic
# that only looks like a dependence fails as well.
design -load full
yosys cd $rdc_top
set sources {}
foreach wire [tee -q -s result.string select -list w:*.tcc_state_*] {
  set wire [string range $wire [string length $rdc_top/] end]
  if {![regexp {^(.*)\.tcc_state_\d+$} $wire -> instance]} {
    continue
  }
  if {![dict exists $verdicts $instance] || [lsearch -exact -not [dict get $verdicts $instance] reset] >= 0} {
    continue
  }
  set source tcc_source_[dict size $sources]
  yosys rename $wire $source
  dict set sources $source $instance
}
if {[dict get $counts reset] > 0 && [dict size $sources] == 0} {
  lappend problems "no present value found for the flops that $reset_port resets"
}

set mixed {}
set mixed_inputs {}
dict for {source instance} $sources {
  set own 0
  foreach wire [tee -q -s result.string select -list w:$source %a %co*] {
    set wire [string range $wire [string length $rdc_top/] end]
    if {[regexp {^(.*)\.tcc_next_\d+$} $wire -> reader]} {
      if {$reader eq $instance} {
        set own 1
      }
      if {[dict exists $verdicts $reader] && [lsearch -exact -not [dict get $verdicts $reader] reset] < 0} {
        continue
      }
      if {![dict exists $instance_types $reader]} {
        lappend problems "$reader: next value read but the instance was not found in the netlist"
        continue
      }
      dict set mixed $reader $instance 1
    } elseif {[regexp {^(.*)\.([A-Z][A-Z0-9]*)$} $wire -> reader pin] && [dict exists $instance_types $reader]
        && $pin in [dict get $input_pins [dict get $instance_types $reader]]} {
      dict set mixed_inputs $reader $pin 1
    }
  }

  # Each present value at least feeds its own hold path
  if {!$own} {
    lappend problems "$instance: its present value reaches no next value, cone not traced"
  }
}
set mixed_rows {}
dict for {reader reset_flops} $mixed {
  if {[dict size $reset_flops] < 2} {
    incr single
    continue
  }
  set inputs [expr {[dict exists $mixed_inputs $reader] ? [lsort [dict keys [dict get $mixed_inputs $reader]]] : {}}]
  lappend mixed_rows [list $reader [dict get $instance_types $reader] [join $inputs ,] \
    [lsort -dictionary [dict keys $reset_flops]]]
}

finish
