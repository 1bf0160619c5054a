source flow/tcc_port/setup.tcl
source flow/lib/openroad.tcl
source flow/lib/region.tcl
set_thread_count 4

read_views $macros
open_stage build/$top/2_floorplan.odb $sdc_file

# UPDATE LOOP REGION
# Left to itself, the placer spreads the S2 and S3 registers and their check
# and update cones over both sides of the macro array, and the loop's long legs
# then fail setup on global routes. The loop's registers, and every cell on a
# path between them, are kept in a region east of the array. The bank muxes
# feed the loop only from the macros, so they stay out of it and sit in the
# pair channels.
set block [ord::get_db_block]
set members [find_registers $loop_registers]
set starts {}
foreach inst $members {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend starts $iterm
    }
  }
}
set ends {}
foreach inst [find_registers $loop_endpoints] {
  lappend ends [$inst findITerm D]
}
if {[llength $members] == 0 || [llength $ends] == 0} {
  error "found no update loop registers"
}
set fanout [dict create]
foreach inst [logic_cone $starts out] {
  dict set fanout $inst 1
}
foreach inst [logic_cone $ends in] {
  if {[dict exists $fanout $inst]} {
    lappend members $inst
  }
}

set loop_area 0
foreach inst $members {
  set loop_area [expr {$loop_area + [[$inst getMaster] getArea]}]
}
set loop_area [expr {$loop_area / double([$block getDbUnitsPerMicron]) ** 2}]

set array_east 0
foreach inst [find_macros fakeregfile_128x64] {
  set array_east [expr {max($array_east, [ord::dbu_to_microns [[$inst getBBox] xMax]])}]
}
set loop_west [snap [expr {$array_east + $macro_halo + $loop_channel}] $site_width]
set loop_east [expr {$loop_west + $loop_width}]
set loop_height [snap [expr {$loop_area / $loop_utilization / $loop_width}] $row_height]
set loop_south [snap [expr {$core_margin + ($core_height - $loop_height) / 2}] $row_height]
set loop_north [expr {$loop_south + $loop_height}]
if {$loop_east > $core_margin + $core_width - $loop_channel || $loop_height > $core_height} {
  error [format "update loop of %.1f um2 does not fit east of the array" $loop_area]
}
set region [odb::dbRegion_create $block update_loop]
odb::dbBox_create $region [ord::microns_to_dbu $loop_west] [ord::microns_to_dbu $loop_south] \
  [ord::microns_to_dbu $loop_east] [ord::microns_to_dbu $loop_north]
set loop_group [odb::dbGroup_create $region update_loop]
foreach inst $members {
  $loop_group addInst $inst
}
puts [format "update loop: %d cells, %.1f um2, region %.2f %.2f %.2f %.2f um" \
  [llength $members] $loop_area $loop_west $loop_south $loop_east $loop_north]

# PORT BUFFERS
buffer_ports

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density
estimate_parasitics -placement

# REPAIR
repair_design
repair_timing -setup -repair_tns 0 -max_passes 10

# DETAILED PLACEMENT
adopt_region_cells update_loop
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

# REPORTS
report_placed $top
write_db build/$top/3_place.odb
save_layout build/$top/3_place.png
