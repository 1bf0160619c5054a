# CLOCK
create_clock -name clk_core -period 1111 [get_ports clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# MODE
# March C- on the register files. bist_mode stays high for the whole run, so
# the pipeline accepts no descriptor and the connection state is held clear.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 1 [get_ports bist_mode]

# The three registered copies of bist_mode hold 1 as well, and timing must see
# them held. Synthesis may merge a copy with an equal register elsewhere and
# rename it, so each stage is found by structure: the flops whose D pin the
# previous stage drives through buffers, hold delay cells and inverters alone.
# Their flops have only an inverted output, so each QN holds the inverse of
# its D pin.
proc flop_inputs_driven_by {nets} {
  set inputs {}
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        set master [get_property [get_lib_cells -of_objects $cell] name]
        if {[get_property $load lib_pin_name] eq "D"} {
          lappend inputs $load
        } elseif {[regexp {^(INV|BUF|HB)} $master]} {
          lappend next [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        }
      }
    }
    set nets $next
  }
  return $inputs
}

set mode_sources [get_nets bist_mode]
foreach stage {1 2 3} {
  set held {}
  foreach input [flop_inputs_driven_by $mode_sources] {
    set value [sta::pin_sim_logic_value $input]
    if {$value in {0 1}} {
      set output [get_pins -of_objects [get_cells -of_objects $input] -filter "lib_pin_name == QN"]
      # This copy of bist_mode is held for the whole run
      set_case_analysis [expr {!$value}] $output
      lappend held [get_nets -of_objects $output]
    }
  }
  if {[llength $held] == 0} {
    error "no register of stage $stage follows bist_mode"
  }
  set mode_sources $held
}

# PORT BUDGETS
set descriptor_input_delay 485
set verdict_output_delay 595
set reset_input_delay 300
source constraints/tcc_port/shared.tcl

# SCAN PORTS
# Chain paths are timed in every mode. Between partitions they start at a
# lockup latch that opens on the falling edge (556 ps). The latch and its pin
# wire get 220 ps after that edge, the channel 84 ps and the first scan flop
# 216 ps.
set_input_delay {*}$core -max 860 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 300 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
