source flow/$env(FLAT_LEVEL)/setup.tcl
source flow/lib/openroad.tcl

read_views $macros
if {[info exists partition]} {
  read_partition $partition $partition_dir
}
open_stage $env(FLAT_DB) $sdc_file

# NETLIST
# Taps, fillers and decaps have no function and no timing view
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {![$master isBlock] && ![is_logic_cell $master]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $env(FLAT_NETLIST)

# PARASITICS
# Before routing, the placement estimate stands in for extraction. It is
# written once per corner, and the kit's one set of wire figures makes the
# two files equal, so the slow one is kept. Ideal clock nets are left out of
# the estimate, so the clocks are marked propagated first.
set_propagated_clock [all_clocks]
set spef $env(FLAT_SPEF)
set base [file rootname $spef]
estimate_parasitics -placement -spef_file $spef
file rename -force ${base}_slow.spef $spef
file delete ${base}_fast.spef
