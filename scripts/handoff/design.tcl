source flow/lib/kit.tcl

set level $env(HANDOFF_LEVEL)
set corner $env(HANDOFF_CORNER)
set folder $env(HANDOFF_DIR)
if {$level ni {tcc_port tcc_top} || $corner ni {slow typical fast}} {
  error "level $level or corner $corner not known"
}

# LIBRARIES
# One corner per session, as sign-off times it. The macros have only a
# typical view, which serves every corner. The top reads the partition as its
# hand-off Liberty view, as sign-off does.
suppress_msg 1212
foreach lib [kit_libs [dict get {slow SS typical TT fast FF} $corner]] {
  read_liberty $lib
}
if {$level eq "tcc_port"} {
  read_liberty [macro_lib fakeregfile_128x64]
} else {
  read_liberty [macro_lib fakeram7_256x256]
  read_liberty $env(HANDOFF_PORT_DIR)/tcc_port_$corner.lib
}

# NETLIST AND PARASITICS
read_verilog $folder/$level.v
link_design -no_black_boxes $level
read_spef $folder/$level.spef

# A driver with no net or with a net that reaches no load, such as an unused
# input port, has nothing to annotate
proc unannotated_nets {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $annotation -> \
          count names partial]} {
    error "annotation report not understood"
  }
  set missing $partial
  foreach name [split [string trim $names] \n] {
    set name [string trim $name]
    if {$name eq ""} {
      continue
    }
    if {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
    } else {
      set net [get_nets -quiet -of_objects [get_pins $name]]
    }
    if {$net in {"" NULL}} {
      continue
    }
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      incr missing
    }
  }
  return $missing
}
