source flow/tcc_top/setup.tcl
source flow/lib/openroad.tcl
source flow/lib/liberty.tcl
set_thread_count 2

set view $env(VIEW)
set folder $env(HANDOFF_DIR)
set port_folder $env(HANDOFF_PORT_DIR)

# Each timing view is written in a session with its corner alone, as the
# partition's are, since with several corners loaded every view takes the
# slow clock-to-output.
if {$view eq "lef"} {
  read_views $macros typical
  read_partition $partition $port_folder typical
  read_db build/$top/7_final.odb
  write_abstract_lef -bloat_occupied_layers $folder/$top.lef
} elseif {$view in {slow typical fast}} {
  read_views $macros $view
  read_partition $partition $port_folder $view
  read_db build/$top/7_final.odb
  set abstract_views 1
  set_parasitics
  set ::clock_tree_built 1
  read_sdc $sdc_file
  # The flow's SDC leaves scan_en and test_mode free already. trst_n is
  # freed too, since functional mode holds it low, which would leave the TAP
  # ports without arcs in a view that serves jtag and mbist as well.
  unset_case_analysis [get_ports trst_n]
  read_spef build/$top/7_final.spef
  write_timing_model -library_name ${top}_$view -cell_name $top $folder/${top}_$view.lib
  # As in the partition's views: the kit's 320 ps limit at every input pin
  puts "input pins and buses given a max_transition: [limit_input_transition $folder/${top}_$view.lib 320]"
} else {
  error "view $view not known"
}
