source flow/tcc_top/setup.tcl
source flow/lib/openroad.tcl
set_thread_count 4

read_views $macros
read_partition $partition $partition_dir
open_stage build/$top/2_floorplan.odb $sdc_file

# PORT BUFFERS
buffer_ports

# GLOBAL PLACEMENT
# The resizer inside timing-driven placement stopped on the scan_en port
# buffer's net, 8,935 loads before buffering (RSZ-2008, wire step options
# empty), so that net is left to repair_design below.
set scan_enable_buffer [get_cells -of_objects [get_pins -of_objects [get_nets scan_en] -filter "direction == input"]]
set scan_enable_net [get_nets -of_objects [get_pins -of_objects $scan_enable_buffer -filter "direction == output"]]
set_dont_touch $scan_enable_net
global_placement -timing_driven -density $place_density
unset_dont_touch $scan_enable_net
estimate_parasitics -placement

# REPAIR
repair_design
repair_timing -setup -repair_tns 0 -max_passes 10

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

# REPORTS
report_placed $top
write_db build/$top/3_place.odb
save_layout build/$top/3_place.png
