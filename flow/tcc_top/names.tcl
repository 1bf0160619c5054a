# NET NAMES
# A net that shares a cell's name loses its parasitics: the SPEF reader takes
# a node of such a net, "name:24", for a pin of the cell, drops the net's
# parasitics and warns STA-1652. Run T3's hand-built clock cells named their
# output nets so (135 nets, the tree's trunks among them). The tree script
# (flow/lib/top.tcl, add_clock_buffer) now names them with a "_net" suffix;
# this guard renames any such net that remains, the same way, before
# extraction and reports how many it found. Renaming changes no geometry, so
# the routed database stays valid.
proc rename_nets_named_as_cells {report} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} {
      continue
    }
    set new ${name}_net
    if {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} {
      error "net $name can't be renamed: $new exists"
    }
    $net rename $new
    incr renamed
  }
  append_report $report "nets renamed apart from the cells of the same name: $renamed"
  return $renamed
}
