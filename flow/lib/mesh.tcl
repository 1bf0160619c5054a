# SUPPLY MESH ABOVE THE SIGNAL LAYERS
# The detailed router loads every fixed shape of the block into its workers,
# including the top's V7, M8, V8 and M9 supply mesh (1.8 million cuts), which
# lies above M7, the highest signal layer, where no route can reach it. The
# mesh is taken out for detailed routing and put back, shape for shape, after
# it. A via goes with its cut layer: the V7 arrays' M7 enclosures lie inside
# the M7 straps, which stay.
proc mesh_layer_of {box} {
  if {[$box isVia]} {
    set via [$box getTechVia]
    if {$via eq "NULL"} {
      set via [$box getBlockVia]
    }
    return V[string range [[$via getBottomLayer] getName] 1 end]
  }
  return [[$box getTechLayer] getName]
}

proc lift_supply_mesh {layers} {
  set saved {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[lsearch -exact $layers [mesh_layer_of $box]] < 0} {
          continue
        }
        set type [$box getWireShapeType]
        if {[$box isVia]} {
          set via [$box getTechVia]
          set kind tech
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
            set kind block
          }
          lassign [$box getViaXY] x y
          lappend saved [list $swire via $kind $via $x $y $type]
        } else {
          lappend saved [list $swire rect [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $type \
            [$box getDirection]]
        }
        odb::dbSBox_destroy $box
      }
    }
  }
  return $saved
}

proc restore_supply_mesh {saved} {
  foreach record $saved {
    set swire [lindex $record 0]
    if {[lindex $record 1] eq "via"} {
      lassign $record swire shape kind via x y type
      odb::dbSBox_create $swire $via $x $y $type
    } else {
      lassign $record swire shape layer x1 y1 x2 y2 type direction
      odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 $type $direction
    }
  }
  return [llength $saved]
}

# Layer, type and place of every supply shape, sorted, to show that the mesh
# came back as it was
proc supply_shape_digest {} {
  set lines {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          lassign [$box getViaXY] x y
          lappend lines "[$net getName] via [$via getName] $x $y [$box getWireShapeType]"
        } else {
          lappend lines "[$net getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]\
            [$box getWireShapeType] [$box getDirection]"
        }
      }
    }
  }
  return [lsort $lines]
}
