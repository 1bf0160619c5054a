# KIT CELLS ON SCAN PATHS
# Read by both the chain writer (OpenROAD) and the netlist check (tclsh).
set sequential_liberty /opt/orfs/flow/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
set lockup_master DLLx1_ASAP7_75t_R
set scan_flop_pins {SI QN}

# Cell name without its Vt suffix, so that one Liberty serves all flavours
proc cell_base {master} {
  regsub {_ASAP7_75t_(L|R|SL|SRAM)$} $master {} base
  return $base
}

proc is_buffer {master} {
  return [expr {[string match BUF* $master] || [string match HB* $master]}]
}

proc is_inverter {master} {
  return [expr {[string match INV* $master] || [string match CKINV* $master]}]
}

proc is_clock_gate {master} {
  return [string match ICG* $master]
}

# Database and netlist names without their escapes, as a tester reads them
proc plain_name {name} {
  regsub -all {\\(.)} $name {\1} plain
  return $plain
}

# Flip-flops and latches of the kit, by base name: {ff rise}, {ff fall},
# {latch high} or {latch low}, the last word being the clock edge or the
# level at which a latch is open. Clock gates are left out.
proc read_sequential_cells {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  set cells [dict create]
  set starts [regexp -all -indices -inline {\n\s*cell \(([^)]+)\)} $text]
  foreach {whole name} $starts {
    set cell [string range $text {*}$name]
    set from [lindex $whole 1]
    set next [string first "\n  cell (" $text $from]
    set body [string range $text $from [expr {$next < 0 ? "end" : $next}]]
    if {[is_clock_gate $cell]} {
      continue
    }
    if {[regexp {\n\s*ff \([^)]*\) \{[^\}]*clocked_on : "(!?)CLK"} $body - invert]} {
      dict set cells [cell_base $cell] [list ff [expr {$invert eq "" ? "rise" : "fall"}]]
    } elseif {[regexp {\n\s*latch \([^)]*\) \{[^\}]*enable : "(!?)CLK"} $body - invert]} {
      dict set cells [cell_base $cell] [list latch [expr {$invert eq "" ? "high" : "low"}]]
    }
  }
  if {[dict size $cells] == 0} {
    error "no flip-flops or latches found in $path"
  }
  return $cells
}

# Edge or level at a clock port, for a cell behind that many inverters
proc port_edge {clocking inversions} {
  set flip [dict create rise fall fall rise high low low high]
  set edge [lindex $clocking 1]
  return [expr {$inversions % 2 ? [dict get $flip $edge] : $edge}]
}

# TEST PROCEDURE FROM THE MODE CONSTRAINTS
# Clock periods and port delays in ns, constant ports and multicycle paths
# from ports, as a dict with keys "period CLOCK", "case PORT", "input PORT",
# "output PORT", "multicycle PORT" and "hold multicycle PORT"
proc read_mode_sdc {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  set mode [dict create]
  foreach {- clock period} [regexp -all -inline -line {^create_clock -name (\S+) -period ([0-9.]+)} $text] {
    dict set mode "period $clock" [expr {$period / 1000.0}]
  }
  foreach {- value port} [regexp -all -inline -line {^set_case_analysis ([01]) \[get_ports (\S+)\]} $text] {
    dict set mode "case $port" $value
  }
  foreach {- kind delay port} [regexp -all -inline -line {^set_(input|output)_delay \S+ -max ([0-9.]+) \[get_ports (\S+)\]} $text] {
    dict set mode "$kind $port" [expr {$delay / 1000.0}]
  }
  foreach {- cycles port} [regexp -all -inline -line {^set_multicycle_path -setup ([0-9]+) -from \[get_ports (\S+)\]} $text] {
    dict set mode "multicycle $port" $cycles
  }
  foreach {- cycles port} [regexp -all -inline -line {^set_multicycle_path -hold ([0-9]+) -from \[get_ports (\S+)\]} $text] {
    dict set mode "hold multicycle $port" $cycles
  }
  if {![dict exists $mode "period clk_core"]} {
    error "$path gives no clk_core period"
  }
  return $mode
}
