yosys -import
source flow/lib/kit.tcl
source flow/lib/synth.tcl

set case tcc_reset_crossing_fault

# The flow's clock gates, flops and scan flops, with ABC on its defaults
read_cells $slow_libs
read_slang -D SYNTHESIS --top $case rtl/common/tcc_sync.sv tests/cases/reset_crossing_fault.sv
hierarchy -check -top $case
synth -top $case -flatten -noabc
clockgate -pos $clock_gate_cell ENA:CLK:GCLK -min_net_size 8
yosys cd $case
foreach cell [tee -q -s result.string select -list t:$clock_gate_cell] {
  connect -port [lindex [split $cell /] end] SE scan_en
}
yosys cd ..
splitnets
yosys rename -wire t:\$_*FF*

set flop_options {}
foreach cell {DFF?QNx2* DFF?QNx3* DFFHQx4* *_ASAP7_75t_R *_ASAP7_75t_SL} {
  lappend flop_options -dont_use $cell
}
dfflibmap -liberty $slow_seq_lib {*}$flop_options

set abc_options {}
foreach lib $slow_libs {
  lappend abc_options -liberty $lib
}
foreach cell [list {*}$dont_use SDF* ICG* DFF* DHL* DLL*] {
  lappend abc_options -dont_use $cell
}
abc {*}$abc_options
opt_clean -purge

insert_scan_flops $case scan_en
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
check -assert -mapped
write_verilog -noattr -noexpr $env(RDC_CASE_NETLIST)
