source flow/tcc_port/setup.tcl
source flow/lib/openroad.tcl
set_thread_count 4

read_views $macros
read_verilog build/$top/1_synth.v
link_design $top
read_sdc $sdc_file

# OUTLINE
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
source flow/lib/grid.tcl

# MACRO ARRAY
# Pair s holds slice s of the four banks. The west column of a pair is mirrored
# so that both columns face their pins into the channel between them. Bank b
# stands in row b/2 (south first) and in column b%2 of its pair.
set macro [lindex [find_macros fakeregfile_128x64] 0]
set macro_width [ord::dbu_to_microns [[$macro getMaster] getWidth]]
set macro_height [ord::dbu_to_microns [[$macro getMaster] getHeight]]
set pair_width [expr {2 * $macro_width + $pair_channel}]
set array_width [expr {3 * $pair_width}]
set array_height [expr {2 * $macro_height}]
set array_x [snap [expr {$core_margin + $array_west}] $site_width]
set array_y [snap [expr {$core_margin + ($core_height - $array_height) / 2}] $row_height]

foreach inst [find_macros fakeregfile_128x64] {
  set name [$inst getName]
  if {![regexp {bank\D*(\d+).*slice\D*(\d+)} $name -> bank slice]} {
    error "macro $name names no bank and slice"
  }
  set column [expr {$bank % 2}]
  set x [expr {$array_x + $slice * $pair_width + $column * ($macro_width + $pair_channel)}]
  set y [expr {$array_y + ($bank / 2) * $macro_height}]
  place_macro -macro_name $name -location [list [snap $x $site_width] $y] -orientation [expr {$column ? "R0" : "MY"}]
}

# PINS
# Descriptors enter on the west edge and verdicts leave on the east edge, in bit
# order over the core height. Everything else is on the south edge, on the
# slots that the top's M7 buses reach, with the clock at the middle. place_pin
# moves each pin to the nearest M5 track, at most 24 nm off its slot, which the
# top's router takes up on M6.
set side_from $core_margin
set side_to [expr {$core_margin + $core_height}]
place_edge_pins [list desc_valid {*}[bus_bits desc_data*]] $pin_layer_side west $side_from $side_to
place_edge_pins [list verd_valid {*}[bus_bits verd_desc*] {*}[bus_bits verd_code*]] $pin_layer_side east $side_from $side_to

set west_pins [list {*}[bus_bits scan_in*] {*}[bus_bits scan_out*] scan_en test_mode \
  bist_mode bist_start bist_done {*}[bus_bits bist_fail*] {*}[bus_bits bist_addr*] rst_core_n]
set east_pins [list cfg_enable {*}[bus_bits cfg_rule_mask*] {*}[bus_bits ts_value*] \
  evt_valid {*}[bus_bits evt_code*] {*}[bus_bits evt_conn*] \
  ctx_valid {*}[bus_bits ctx_beat*] ctx_lost ctx_credit {*}[bus_bits ctx_data*]]
set slots [bus_slots $core_margin [expr {$core_margin + $core_width}]]
set middle [expr {$die_width / 2}]
set clock_slot [lsearch -real -sorted -bisect $slots $middle]
if {$clock_slot < [llength $west_pins] || $clock_slot + [llength $east_pins] >= [llength $slots]} {
  error "south edge has [llength $slots] slots, too few for its pins"
}
place_pin -pin_name $clock_port -layer $pin_layer_south -location [list [lindex $slots $clock_slot] 0] \
  -force_to_die_boundary -placed_status
set index [expr {$clock_slot - 1}]
foreach pin [lreverse $west_pins] {
  place_pin -pin_name $pin -layer $pin_layer_south -location [list [lindex $slots $index] 0] \
    -force_to_die_boundary -placed_status
  incr index -1
}
set index [expr {$clock_slot + 1}]
foreach pin $east_pins {
  place_pin -pin_name $pin -layer $pin_layer_south -location [list [lindex $slots $index] 0] \
    -force_to_die_boundary -placed_status
  incr index
}

check_pins_placed

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# POWER
source flow/tcc_port/pdn.tcl

write_db build/$top/2_floorplan.odb
