# Combinational cells reached from a set of pins, back through drivers or
# forward through loads, stopping at registers, latches, macros and ports
proc logic_cone {iterms direction} {
  set found [dict create]
  set stack $iterms
  while {[llength $stack] > 0} {
    set iterm [lindex $stack end]
    set stack [lreplace $stack end end]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach next [$net getITerms] {
      if {$direction eq "in" ? ![$next isOutputSignal] : ![$next isInputSignal]} {
        continue
      }
      set inst [$next getInst]
      set master [$inst getMaster]
      if {[dict exists $found $inst] || [$master isBlock] || [$master isSequential]} {
        continue
      }
      dict set found $inst 1
      foreach pin [$inst getITerms] {
        if {$direction eq "in" ? [$pin isInputSignal] : [$pin isOutputSignal]} {
          lappend stack $pin
        }
      }
    }
  }
  return [dict keys $found]
}

# Registers whose names match any of the patterns
proc find_registers {patterns} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

# Repair and tree buffers join no group, and the legalizer keeps cells outside
# a group out of its region. Cells that the tools put inside the region join
# its group first, so that they stay where they were put.
proc adopt_region_cells {group_name} {
  set group [[ord::get_db_block] findGroup $group_name]
  if {$group eq "NULL"} {
    error "placement has no group $group_name"
  }
  set boxes [[$group getRegion] getBoundaries]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || ![is_logic_cell [$inst getMaster]]} {
      continue
    }
    lassign [$inst getLocation] x y
    foreach box $boxes {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  puts "cells added to group $group_name: $count"
}
