source flow/tcc_top/setup.tcl
source flow/lib/openroad.tcl
source flow/lib/route.tcl
source flow/tcc_top/names.tcl
set_thread_count 4

# The kit has one set of extraction rules, so both corners read this SPEF.
# The partitions are read as their abstracts: their own parasitics are in
# their timing views and SPEF.
read_views $macros
read_partition $partition $partition_dir
read_db $stage_dir/$env(EXTRACT_STAGE).odb
file delete $stage_dir/$env(EXTRACT_STAGE)_spef.rpt
rename_nets_named_as_cells $stage_dir/$env(EXTRACT_STAGE)_spef.rpt
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/$env(EXTRACT_STAGE).spef
file delete $top.totCap
