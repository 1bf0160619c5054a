source flow/lib/kit.tcl

# LIBERTY FUNCTIONS
foreach lib [kit_libs TT] {
  yosys read_liberty -ignore_miss_func -overwrite $lib
}

# CLOCK GATES
# Liberty gives integrated clock gates no function, so each takes its
# behaviour from one model.
yosys read_verilog -sv tb/gate/clock_gate_cell.sv
yosys proc
set gates {}
foreach {vt suffix} $vt_flavours {
  set file [open $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib]
  foreach {match name} [regexp -all -inline {cell\s*\(\s*(ICG\w+)\s*\)} [read $file]] {
    lappend gates $name
  }
  close $file
}
if {[llength $gates] == 0} {
  error "no clock gate cells found in the kit's Liberty"
}
foreach name $gates {
  yosys copy tcc_sim_clock_gate $name
}
yosys delete tcc_sim_clock_gate
yosys write_verilog -noattr $env(TCC_CELLS)
