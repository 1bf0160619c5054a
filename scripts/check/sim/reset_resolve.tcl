# Writes, for the registers in a list, a Yosys script that proves each one's
# reset on the top's netlist, and the bench module that drives each proven
# reset value. See the list file for the format and the reason.
#
#   tclsh reset_resolve.tcl LIST NETLIST CELLS PROOF_TCL RESOLVE_SV [invert]
#
# With "invert", each proof asks for the opposite value, which must fail.
lassign $argv list_path netlist_path cells_path proof_path sv_path mode
if {$sv_path eq ""} {
  error "usage: reset_resolve.tcl LIST NETLIST CELLS PROOF_TCL RESOLVE_SV \[invert\]"
}
if {$mode ni {"" invert}} {
  error "mode $mode not known"
}

set file [open $list_path]
set entries {}
foreach line [split [read $file] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[llength $line] != 4} {
    error "$list_path: line not understood: $line"
  }
  lassign $line register port level value
  if {$level ni {0 1} || $value ni {0 1}} {
    error "$list_path: level and value must be 0 or 1: $line"
  }
  lappend entries [list $register $port $level $value]
}
close $file
if {[llength $entries] == 0} {
  error "$list_path names no register"
}

set file [open $netlist_path]
set text [read $file]
close $file

# The D net of a register's one flop. Synthesis names the flop after the
# register with a suffix that starts with "$_".
proc d_net {text register} {
  set pattern "\\\\[string map {. \\. [ \\[ ] \\]} $register]\\\$_\\S*\\s+\\((\[^;\]*)\\);"
  set matches [regexp -all -inline -- $pattern $text]
  if {[llength $matches] != 2} {
    error "register $register: [expr {[llength $matches] / 2}] flops in $::netlist_path, not one"
  }
  set pins [lindex $matches 1]
  if {![regexp {\.D\(\s*([^)]*?)\s*\)} $pins -> net]} {
    error "register $register: its flop has no D connection"
  }
  if {![regexp {^(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)$} $net]} {
    error "register $register: D is on $net, not on one net"
  }
  return $net
}

set proof {}
lappend proof "# Written by scripts/check/sim/reset_resolve.tcl from $list_path and $netlist_path"
lappend proof "yosys read_verilog -sv $cells_path"
lappend proof "yosys read_verilog $netlist_path"
lappend proof "yosys hierarchy -top tcc_top"
lappend proof "yosys flatten"
# Partitions and memories have no model here: their outputs are free
lappend proof "yosys delete t:tcc_port t:fakeram7_256x256 t:fakeregfile_128x64"
lappend proof "yosys proc"
# Every flop and latch goes too, so their outputs are free as well
lappend proof "yosys delete {t:\$*dff*} {t:\$*latch*}"
lappend proof "yosys select -assert-none {t:\$*dff*} {t:\$*latch*}"
set sv {}
lappend sv "// Written by scripts/check/sim/reset_resolve.tcl from $list_path and $netlist_path."
lappend sv "// Each D below is proven to equal the value while the port is at its level."
lappend sv "module reset_x_resolve;"
set index 0
foreach entry $entries {
  lassign $entry register port level value
  set net [d_net $text $register]
  set asked [expr {$mode eq "invert" ? !$value : $value}]
  lappend proof "# $register"
  lappend proof "yosys sat -verify -prove [list $net] $asked -set $port $level"
  set ref "reset_x_tb.dut.$net"
  if {[string index $net 0] eq "\\"} {
    append ref " "
  }
  lappend sv "  // $register, D on $net"
  lappend sv "  initial forever begin : resolve_$index"
  lappend sv "    if (reset_x_tb.dut.$port === 1'b$level)"
  lappend sv "      force $ref = 1'b$value;"
  lappend sv "    else"
  lappend sv "      release $ref;"
  lappend sv "    @(reset_x_tb.dut.$port);"
  lappend sv "  end"
  incr index
}
lappend proof "puts \"RESET PROOFS PASSED: [llength $entries]\""
lappend sv "endmodule"

foreach {path lines} [list $proof_path $proof $sv_path $sv] {
  set file [open $path w]
  puts $file [join $lines "\n"]
  close $file
}
puts "registers resolved by proof: [llength $entries]"
