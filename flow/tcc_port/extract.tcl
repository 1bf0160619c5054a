source flow/tcc_port/setup.tcl
source flow/lib/openroad.tcl
source flow/lib/route.tcl
set_thread_count 4

# The kit has one set of extraction rules, so both corners read this SPEF
read_views $macros
read_db $stage_dir/$env(EXTRACT_STAGE).odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/$env(EXTRACT_STAGE).spef
file delete $top.totCap
