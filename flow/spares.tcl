# The work runs in a procedure, so that the session that sources this file keeps its own
# variables.
proc place_spares {pitch} {
  set block [ord::get_db_block]

  # core and rows
  set core [$block getCoreArea]
  set core_x0 [ord::dbu_to_microns [$core xMin]]
  set core_y0 [ord::dbu_to_microns [$core yMin]]
  set core_x1 [ord::dbu_to_microns [$core xMax]]
  set core_y1 [ord::dbu_to_microns [$core yMax]]
  set rows [$block getRows]
  if {[llength $rows] == 0} {
    error "spares: the block has no rows"
  }
  set row_height [ord::dbu_to_microns [[[lindex $rows 0] getSite] getHeight]]

  # macros and their halos
  # The floorplan cuts the rows around each macro and keeps no halo on the instance, so
  # each halo is read back as the smallest gap to the rows beside the macro, in x and in y.
  set macro_keepouts {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set left {}
    set right {}
    set below {}
    set above {}
    foreach row $rows {
      set row_box [$row getBBox]
      if {[$row_box yMin] < [$box yMax] && [$row_box yMax] > [$box yMin]} {
        if {[$row_box xMax] <= [$box xMin]} {
          lappend left [expr {[$box xMin] - [$row_box xMax]}]
        } elseif {[$row_box xMin] >= [$box xMax]} {
          lappend right [expr {[$row_box xMin] - [$box xMax]}]
        }
      }
      if {[$row_box xMin] < [$box xMax] && [$row_box xMax] > [$box xMin]} {
        if {[$row_box yMax] <= [$box yMin]} {
          lappend below [expr {[$box yMin] - [$row_box yMax]}]
        } elseif {[$row_box yMin] >= [$box yMax]} {
          lappend above [expr {[$row_box yMin] - [$box yMax]}]
        }
      }
    }
    # a side without rows (the core edge, or a macro next to it) tells nothing
    set halo_x [expr {[llength [concat $left $right]] ? [tcl::mathfunc::min {*}$left {*}$right] : 0}]
    set halo_y [expr {[llength [concat $below $above]] ? [tcl::mathfunc::min {*}$below {*}$above] : 0}]
    set halo_x [ord::dbu_to_microns $halo_x]
    set halo_y [ord::dbu_to_microns $halo_y]
    lappend macro_keepouts [list [$inst getName] \
      [expr {[ord::dbu_to_microns [$box xMin]] - $halo_x}] \
      [expr {[ord::dbu_to_microns [$box yMin]] - $halo_y}] \
      [expr {[ord::dbu_to_microns [$box xMax]] + $halo_x}] \
      [expr {[ord::dbu_to_microns [$box yMax]] + $halo_y}] $halo_x $halo_y]
  }

  # grid centred on the core
  set columns [expr {int(floor(($core_x1 - $core_x0) / $pitch))}]
  set grid_rows [expr {int(floor(($core_y1 - $core_y0) / $pitch))}]
  set grid_x0 [expr {$core_x0 + ($core_x1 - $core_x0 - ($columns - 1) * $pitch) / 2}]
  set grid_y0 [expr {$core_y0 + ($core_y1 - $core_y0 - ($grid_rows - 1) * $pitch) / 2}]

  set spare_points {}
  set skipped_points {}
  for {set row 0} {$row < $grid_rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$grid_x0 + $column * $pitch}]
      set y [expr {$grid_y0 + $row * $pitch}]
      set keepout {}
      foreach macro $macro_keepouts {
        lassign $macro name x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          set keepout $name
          break
        }
      }
      if {$keepout eq ""} {
        lappend spare_points [list $column $row $x $y]
      } else {
        lappend skipped_points [list $column $row $keepout]
      }
    }
  }

  # group contents, in the order they are set down around the grid point
  set spare_group {
    {dff sg13g2_sdfrbpq_1 1}
    {mux2 sg13g2_mux2_1 2}
    {xor2 sg13g2_xor2_1 1}
    {nand2 sg13g2_nand2_1 2}
    {nor2 sg13g2_nor2_1 2}
    {buf sg13g2_buf_1 2}
    {inv sg13g2_inv_1 2}
    {tielo sg13g2_tielo 1}
    {tiehi sg13g2_tiehi 1}
  }
  set tie_high_pins {RESET_B}

  # groups
  set db [ord::get_db]
  set spare_insts {}
  set spare_nets {}
  set group_insts [dict create]
  set group_width 0.0
  foreach entry $spare_group {
    lassign $entry kind master_name count
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no master $master_name"
    }
    set group_width [expr {$group_width + $count * [ord::dbu_to_microns [$master getWidth]]}]
  }
  set line_width [expr {$group_width / 2}]

  foreach point $spare_points {
    lassign $point column row x y
    set prefix spare_${column}_${row}
    set low_net [odb::dbNet_create $block ${prefix}_tielo]
    set high_net [odb::dbNet_create $block ${prefix}_tiehi]
    lappend spare_nets $low_net $high_net

    # two lines of cells centred on the grid point
    set line_y [list [expr {$y - $row_height}] $y]
    set line 0
    set cursor [expr {$x - $line_width / 2}]
    foreach entry $spare_group {
      lassign $entry kind master_name count
      set master [$db findMaster $master_name]
      for {set index 0} {$index < $count} {incr index} {
        set inst [odb::dbInst_create $block $master ${prefix}_${kind}_${index}]
        lappend spare_insts $inst
        dict lappend group_insts $prefix $inst
        set width [ord::dbu_to_microns [$master getWidth]]
        if {$line == 0 && $cursor + $width > $x + $line_width / 2} {
          set line 1
          set cursor [expr {$x - $line_width / 2}]
        }
        $inst setLocation [ord::microns_to_dbu $cursor] [ord::microns_to_dbu [lindex $line_y $line]]
        $inst setPlacementStatus PLACED
        set cursor [expr {$cursor + $width}]

        foreach iterm [$inst getITerms] {
          set mterm [$iterm getMTerm]
          if {[$mterm getSigType] ne "SIGNAL" && [$mterm getSigType] ne "CLOCK"} {
            continue
          }
          if {$kind eq "tielo" && [$mterm getIoType] eq "OUTPUT"} {
            $iterm connect $low_net
          } elseif {$kind eq "tiehi" && [$mterm getIoType] eq "OUTPUT"} {
            $iterm connect $high_net
          } elseif {[$mterm getIoType] eq "INPUT"} {
            if {[lsearch -exact $tie_high_pins [$mterm getName]] >= 0} {
              $iterm connect $high_net
            } else {
              $iterm connect $low_net
            }
          }
        }
      }
    }
  }
  global_connect

  # legalize the spares alone
  # Every other instance is locked for the legalization and given back its own status after
  # it, so cells of the change that are still only placed stay where they are.
  set held {}
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      continue
    }
    set status [$inst getPlacementStatus]
    if {$status eq "PLACED"} {
      lappend held $inst
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  foreach inst $spare_insts {
    $inst setPlacementStatus LOCKED
  }

  # keep the repair off the spares and their tie nets
  foreach inst $spare_insts {
    set_dont_touch [get_cells [$inst getName]]
  }
  foreach net $spare_nets {
    set_dont_touch [get_nets [$net getName]]
  }

  # report
  set report [open $::env(REPORTS)/spares.rpt w]
  puts $report [format "grid %.0f um, %d x %d points from (%.2f, %.2f) um" \
    $pitch $columns $grid_rows $grid_x0 $grid_y0]
  foreach macro $macro_keepouts {
    lassign $macro name x0 y0 x1 y1 halo_x halo_y
    puts $report [format "keep-out %s (%.2f, %.2f) to (%.2f, %.2f) um, halo %.2f um in x, %.2f um in y" \
      $name $x0 $y0 $x1 $y1 $halo_x $halo_y]
  }
  puts $report "groups [llength $spare_points], grid points left out [llength $skipped_points]"

  set total_area 0.0
  array set master_count {}
  array set master_area {}
  foreach inst $spare_insts {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    incr master_count([$master getName])
    set master_area([$master getName]) [expr {[info exists master_area([$master getName])] ? \
      $master_area([$master getName]) + $area : $area}]
    set total_area [expr {$total_area + $area}]
  }
  foreach name [lsort [array names master_count]] {
    puts $report [format "master %-18s %5d cells %9.2f um2" $name $master_count($name) $master_area($name)]
  }
  puts $report [format "cells %d, area %.2f um2" [llength $spare_insts] $total_area]

  puts $report "group column row grid_x grid_y centre_x centre_y worst_cell_distance"
  set worst_distance 0.0
  foreach point $spare_points {
    lassign $point column row x y
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    set group_worst 0.0
    foreach inst [dict get $group_insts spare_${column}_${row}] {
      set box [$inst getBBox]
      set cell_x [expr {([ord::dbu_to_microns [$box xMin]] + [ord::dbu_to_microns [$box xMax]]) / 2}]
      set cell_y [expr {([ord::dbu_to_microns [$box yMin]] + [ord::dbu_to_microns [$box yMax]]) / 2}]
      set sum_x [expr {$sum_x + $cell_x}]
      set sum_y [expr {$sum_y + $cell_y}]
      incr count
      set group_worst [expr {max($group_worst, abs($cell_x - $x) + abs($cell_y - $y))}]
    }
    set worst_distance [expr {max($worst_distance, $group_worst)}]
    puts $report [format "spare_%d_%d %d %d %.2f %.2f %.2f %.2f %.2f" $column $row $column $row $x $y \
      [expr {$sum_x / $count}] [expr {$sum_y / $count}] $group_worst]
  }
  puts $report [format "worst cell distance from its grid point %.2f um (x plus y)" $worst_distance]
  close $report
  puts [format "spares: %d groups, %d cells, %.2f um2, worst cell %.2f um from its grid point" \
    [llength $spare_points] [llength $spare_insts] $total_area $worst_distance]
}

place_spares 120.0
