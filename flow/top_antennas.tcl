set antenna_master [[ord::get_db] findMaster $kit(antenna_cell)]
set antenna_block [ord::get_db_block]
set antenna_count 0

proc add_antenna {block master net x y} {
  global antenna_count
  set inst [odb::dbInst_create $block $master "partition_antenna_$antenna_count"]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  incr antenna_count
}

# a diode beside each partition input, and beside each gate that a
# partition output drives
foreach inst [$antenna_block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      add_antenna $antenna_block $antenna_master $net $x $y
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        set load_inst [$load getInst]
        if {[$load isInputSignal] && ![[$load_inst getMaster] isBlock]} {
          lassign [[$load_inst getBBox] xMax] x
          set y [[$load_inst getBBox] yMin]
          add_antenna $antenna_block $antenna_master $net $x $y
        }
      }
    }
  }
}
puts "partition antennas: $antenna_count diodes"
detailed_placement
check_placement -verbose
global_connect
