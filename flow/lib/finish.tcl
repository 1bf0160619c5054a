# FILL
# Decaps of every size and both filler widths in every Vt flavour
proc place_fill {} {
  set fill_cells {}
  foreach {vt suffix} $::vt_flavours {
    foreach size {10 6 4 2 1} {
      lappend fill_cells DECAPx${size}_ASAP7_75t_$suffix
    }
    lappend fill_cells FILLER_ASAP7_75t_$suffix FILLERxp5_ASAP7_75t_$suffix
  }
  filler_placement -prefix FILLER_ $fill_cells
  check_placement -verbose
  global_connect
}

# FINAL VIEWS
# extract_parasitics drops the router's patches, so the database and the DEF
# are written ahead of it
proc write_final_views {} {
  write_db $::stage_dir/7_final.odb
  write_def $::stage_dir/7_final.def
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {![$master isBlock] && ![is_logic_cell $master]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $::stage_dir/7_final.v
}

# The kit has one set of extraction rules, so both corners read the same SPEF
proc extract_final_parasitics {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::stage_dir/7_final.spef
  file delete $::top.totCap
  foreach corner {slow fast} {
    read_spef -corner $corner $::stage_dir/7_final.spef
  }
}
