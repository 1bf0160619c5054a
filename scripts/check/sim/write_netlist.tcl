source flow/lib/kit.tcl
source flow/lib/openroad.tcl

read_db $env(TCC_CHECK_DB)

# Fillers, taps and decaps carry no logic, as in the final stage
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {![$master isBlock] && ![is_logic_cell $master]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $env(TCC_NETLIST)
