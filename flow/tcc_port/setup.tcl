set top tcc_port
source flow/lib/kit.tcl

# DESIGN
set design_json [expr {[info exists env(DESIGN_JSON)] ? $env(DESIGN_JSON) : "designs/$top.json"}]
set sdc_file [expr {[info exists env(SDC_FILE)] ? $env(SDC_FILE) : "constraints/$top/func.sdc"}]
set macros {fakeregfile_128x64}
set clock_port clk_core
set scan_enable scan_en

# SYNTHESIS
# An ICG costs about three enable muxes, and every gate is a branch that the
# tree builder must balance, so only enables of at least eight flops are gated.
set gate_min_flops 8

# FLOORPLAN
# Synthesis at VIOLATION_QUEUE_DEPTH 4 gives 3,315 um2 of cells, and the
# twelve register files take 3,371 um2. At 53% that is a core of 12,615 um2,
# which at 2:1 is 158.76 x 79.38 um (2,940 sites by 294 rows).
set core_width 158.76
set core_height 79.38
set core_margin 1.08
set macro_halo 1.0
set pair_channel 8.0
# The input stage west of the array needs about 600 um2, while the update
# loop, queue and output stage east of it need about 2,000 um2. Centred, the
# array left 42 um on each side, and the loop spilled across it, so the array
# stands 24 um from the core's west edge instead.
set array_west 24.0
set tap_distance 25

# PINS
set pin_layer_side M4
set pin_layer_south M5

# PLACEMENT
set place_density 0.60
# The update loop's registers and the cells between them stay in a region
# east of the array, about as wide as it is tall
set loop_registers {s2_* s3_state_q* s3_rules_q* w1_state_q*}
set loop_endpoints {s2_stored_q* s3_state_q* s3_rules_q*}
set loop_channel 4.0
set loop_width 40.0
set loop_utilization 0.50

# POWER ESTIMATE
# 80 mW in all, the top of the estimate, of which the 12 register files take
# 3 mW each, all scaled by 1.25 as the drop limit requires.
set power_cells_mw 44.0
set power_macro_mw {fakeregfile_128x64 3.0}
set power_scale 1.25
set ir_limit_pct 0.5
