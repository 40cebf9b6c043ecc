set fill_masters {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# fill cells give way to the cells of the change, and every other one is put back under its
# own name in its own place, so that the layout keeps all the fill that it can
proc save_fillers {} {
  global saved_fillers
  set saved_fillers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      lassign [$inst getLocation] x y
      lappend saved_fillers [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
    }
  }
  remove_fillers
  return [llength $saved_fillers]
}

# cells that are not in the set kept_cells and overlap a saved filler remove it for good
proc restore_fillers {kept_cells report} {
  global saved_fillers fill_masters
  set db [ord::get_db]
  set block [ord::get_db_block]
  set occupied [dict create]
  foreach inst [$block getInsts] {
    if {[dict exists $kept_cells [$inst getName]] || [[$inst getMaster] getType] eq "CORE_SPACER"} {
      continue
    }
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set removed 0
  foreach filler $saved_fillers {
    lassign $filler name master_name x y orient
    set master [$db findMaster $master_name]
    set right [expr {$x + [$master getWidth]}]
    set overlap 0
    if {[dict exists $occupied $y]} {
      foreach span [dict get $occupied $y] {
        if {[lindex $span 0] < $right && [lindex $span 1] > $x} {
          set overlap 1
          break
        }
      }
    }
    if {$overlap} {
      puts $report "removed  $name  $master_name  [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
      incr removed
      continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  return $removed
}

# 1.0 cells stay where they are while the legalizer finds sites for the new ones
proc lock_cells {kept_cells} {
  global locked_cells
  set locked_cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $kept_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked_cells $inst
    }
  }
}

proc unlock_cells {} {
  global locked_cells
  foreach inst $locked_cells {
    $inst setPlacementStatus PLACED
  }
  set locked_cells {}
}
