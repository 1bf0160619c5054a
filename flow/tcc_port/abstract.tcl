source flow/tcc_port/setup.tcl
source flow/lib/openroad.tcl
source flow/lib/liberty.tcl
set_thread_count 4

# Each timing view is written in a session with its corner alone, since with
# both loaded the fast view takes the slow clock-to-output and hides hold
# misses at the top. The routed block is read with its own parasitics, and
# earlier stages with placement estimates.
# SUPPLY PINS AT THE TOP'S STRAPS
# The block's supply pins are its M6 straps, and the top joins them only
# where its own M7 straps cross them (flow/lib/grid.tcl), through V6 arrays.
# The abstract therefore gives each supply pin as those crossings alone, the
# width of an M7 strap on each M6 strap, or the part of it that overlaps the
# strap's end. Sign-off's drop analysis draws a
# hardened block's current at the middle of each of its pin shapes: with the
# whole straps as pins it drew a strap's share at its middle, 1.7 um along M6
# from the nearest top strap, and read 4.43% there, where the top's own cells
# were within 1.06%; with the crossings as pins it read 0.67% (scratch
# runs on run T4's routed top, fed at the bumps).
proc supply_pins_at_straps {lef} {
  global m7_strap_offset m7_strap_width m7_strap_spacing m7_strap_period
  set first(VDD) [expr {$m7_strap_offset + $m7_strap_width / 2.0}]
  set first(VSS) [expr {$first(VDD) + $m7_strap_width + $m7_strap_spacing}]
  set half [expr {$m7_strap_width / 2.0}]
  set handle [open $lef]
  set lines [split [read $handle] "\n"]
  close $handle
  set out {}
  set net ""
  set layer ""
  set shapes 0
  foreach line $lines {
    if {[regexp {^\s*PIN\s+(VDD|VSS)\s*$} $line -> name]} {
      set net $name
    } elseif {$net ne "" && [regexp "^\\s*END\\s+$net\\s*\$" $line]} {
      set net ""
    } elseif {$net ne "" && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name]} {
      set layer $name
    }
    if {$net ne "" && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2]} {
      if {$layer ne "M6" || $x2 - $x1 < $y2 - $y1} {
        error "supply pin shape of $net is not a horizontal M6 strap: $line"
      }
      # A strap that overlaps the end of an M6 strap gives the overlap
      set k [expr {int(ceil(($x1 - $half - $first($net)) / $m7_strap_period + 1e-9))}]
      set count 0
      while {1} {
        set centre [expr {$first($net) + $k * $m7_strap_period}]
        set left [expr {max($centre - $half, $x1)}]
        set right [expr {min($centre + $half, $x2)}]
        if {$left >= $x2 - 1e-9} {
          break
        }
        if {$right > $left + 1e-9} {
          lappend out [format "%sRECT  %.3f %s %.3f %s ;" $indent $left $y1 $right $y2]
          incr count
        }
        incr k
      }
      if {$count == 0} {
        error "no top M7 strap crosses the $net strap $line"
      }
      incr shapes $count
      continue
    }
    lappend out $line
  }
  set handle [open $lef w]
  puts -nonewline $handle [join $out "\n"]
  close $handle
  return $shapes
}

set view $env(VIEW)
# The top's derates, which it applies to the view's delay arcs
set top_derate_sdc constraints/tcc_top/shared.tcl
set stage $env(VIEW_STAGE)
if {$view eq "lef"} {
  read_views $macros
  read_db build/$top/$stage.odb
  write_abstract_lef -bloat_occupied_layers build/$top/$top.lef
  source flow/lib/grid.tcl
  puts "supply pin shapes at the top's M7 straps: [supply_pins_at_straps build/$top/$top.lef]"
} else {
  read_views $macros $view
  read_db build/$top/$stage.odb
  set abstract_views 1
  set_parasitics
  if {$stage eq "7_final"} {
    set ::clock_tree_built 1
  }
  read_sdc $sdc_file
  # The view serves every mode at the top, whose own SDCs hold scan_en and
  # test_mode. Held here, they would tie the chain outputs to 0 behind their
  # gates and leave scan_out without an arc, so the top would see the chains
  # between partitions as unclocked (run T4: 24 crossings and 32 unconstrained
  # endpoints a mode).
  unset_case_analysis [get_ports {scan_en test_mode}]
  if {$stage eq "7_final"} {
    read_spef build/$top/7_final.spef
  } else {
    estimate_parasitics -placement
  }
  write_timing_model -library_name ${top}_$view -cell_name $top build/$top/${top}_$view.lib
  # The kit's cells have a 320 ps limit at every corner (default_max_transition
  # of the SS, TT and FF libraries), and each input pin of the block leads to one
  puts "input pins and buses given a max_transition: [limit_input_transition build/$top/${top}_$view.lib 320]"

  # ARCS FROM THE DERATED TIMING
  # write_timing_model leaves the clock-gating checks out of the input arcs and
  # takes no derate inside the block (run T10: bist_mode into u_port3/_39712_
  # read -5.3 ps flat and +55.7 ps through the view). Each arc is therefore
  # measured here again with the derates, and only ever made more pessimistic.
  # Port arrivals count from the edge at clk_core, and the top adds its own
  # uncertainty.
  set period [get_property [get_clocks clk_core] period]
  set data_inputs [all_inputs -no_clocks]
  set_clock_uncertainty 0 [get_clocks clk_core]
  set_input_delay -clock clk_core 0 $data_inputs

  # The top derates the view's delay arcs as its own cells, so an output arc
  # is held to the block's derated clock-to-output divided by the top's
  # derate. One table serves both checks at a corner: the fast view follows
  # the earliest output, which hold needs, and the other views the latest.
  set top_derate_early [sdc_cell_derate $top_derate_sdc early]
  set top_derate_late [sdc_cell_derate $top_derate_sdc late]
  puts "top's cell derates from $top_derate_sdc: early $top_derate_early, late $top_derate_late"
  set load [output_table_load build/$top/${top}_$view.lib]
  set_load $load [all_outputs]

  # A scalar check is only right at the slew it was measured at, and a pin
  # driven from across the top arrives slow (bist_mode of u_port3 at SS: the
  # first buffer behind it took 52 ps flat against 12 ps at an ideal edge).
  # The checks are therefore tables over the pin's slew, up to its limit.
  set slews {0 40 80 160 320}
  set arcs {}
  foreach slew $slews {
    set_input_transition $slew $data_inputs
    foreach port $data_inputs {
      set name [get_full_name $port]
      foreach rf {rise fall} {
        set worst [worst_path -${rf}_from $port -path_delay max]
        if {$worst ne ""} {
          dict lappend arcs [list $name setup_rising $rf] [expr {$period - [lindex $worst 0]}]
        }
        set worst [worst_path -${rf}_from $port -path_delay min]
        if {$worst ne ""} {
          dict lappend arcs [list $name hold_rising $rf] [expr {-[lindex $worst 0]}]
        }
      }
    }
  }
  set_input_transition 0 $data_inputs
  foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach rf {rise fall} {
      if {$view eq "fast"} {
        set worst [worst_path -rise_from [get_clocks clk_core] -${rf}_to $port -path_delay min]
        set factor $top_derate_early
      } else {
        set worst [worst_path -rise_from [get_clocks clk_core] -${rf}_to $port -path_delay max]
        set factor $top_derate_late
      }
      if {$worst ne ""} {
        dict set arcs [list $name rising_edge $rf] [expr {[lindex $worst 1] / $factor}]
      }
    }
  }
  set direction [expr {$view eq "fast" ? "down" : "up"}]
  puts "arcs corrected from the derated timing: [correct_arcs build/$top/${top}_$view.lib $arcs $direction $slews]"
}
