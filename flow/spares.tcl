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

  # A gap under half the pitch between two keep-outs is a channel and is kept out too. A group
  # there would be split across the macros, with its tie nets in the channel.
  set channels {}
  foreach first $macro_keepouts {
    lassign $first name_a ax0 ay0 ax1 ay1
    foreach second $macro_keepouts {
      lassign $second name_b bx0 by0 bx1 by1
      set overlap_y0 [expr {max($ay0, $by0)}]
      set overlap_y1 [expr {min($ay1, $by1)}]
      set overlap_x0 [expr {max($ax0, $bx0)}]
      set overlap_x1 [expr {min($ax1, $bx1)}]
      if {$overlap_y0 < $overlap_y1 && $bx0 > $ax1 && $bx0 - $ax1 < $pitch / 2} {
        lappend channels [list "channel $name_a $name_b" $ax1 $overlap_y0 $bx0 $overlap_y1 0.0 0.0]
      }
      if {$overlap_x0 < $overlap_x1 && $by0 > $ay1 && $by0 - $ay1 < $pitch / 2} {
        lappend channels [list "channel $name_a $name_b" $overlap_x0 $ay1 $overlap_x1 $by0 0.0 0.0]
      }
    }
  }
  set macro_keepouts [concat $macro_keepouts $channels]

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
        set keepout "no row"
        set dbu_x [ord::microns_to_dbu $x]
        set dbu_y [ord::microns_to_dbu $y]
        foreach site_row $rows {
          set row_box [$site_row getBBox]
          if {$dbu_x >= [$row_box xMin] && $dbu_x <= [$row_box xMax] && \
              $dbu_y >= [$row_box yMin] && $dbu_y <= [$row_box yMax]} {
            set keepout {}
            break
          }
        }
      }
      if {$keepout eq ""} {
        lappend spare_points [list $column $row $x $y]
      } else {
        lappend skipped_points [list $column $row $keepout]
      }
    }
  }

  # group contents, largest first, so that the flip-flop takes the nearest wide gap
  set spare_group {
    {dff sg13g2_sdfrbpq_1 1}
    {mux2 sg13g2_mux2_1 2}
    {xor2 sg13g2_xor2_1 1}
    {nand2 sg13g2_nand2_1 2}
    {nor2 sg13g2_nor2_1 2}
    {buf sg13g2_buf_1 2}
    {inv sg13g2_inv_1 2}
    {tielo sg13g2_tielo 4}
    {tiehi sg13g2_tiehi 1}
  }
  # every input is tied low, the flip-flop's reset too so that it holds 0, with at most
  # eight inputs on a tie cell, the Liberty fanout limit; the tie-high cell stays free
  set tie_low_cells 4
  set tie_fanout 8
  set db [ord::get_db]
  foreach entry $spare_group {
    if {[$db findMaster [lindex $entry 1]] eq "NULL"} {
      error "spares: no master [lindex $entry 1]"
    }
  }

  # free sites of every row
  set row_boxes {}
  set taken [dict create]
  foreach row $rows {
    set row_box [$row getBBox]
    lappend row_boxes [list [$row_box xMin] [$row_box yMin] [$row_box xMax] [$row_box yMax] [$row getOrient]]
  }
  set row_boxes [lsort -integer -index 1 $row_boxes]
  set rows_at [dict create]
  foreach row_box $row_boxes {
    dict lappend rows_at [lindex $row_box 1] $row_box
  }
  set site_width [[[lindex $rows 0] getSite] getWidth]
  set site_height [[[lindex $rows 0] getSite] getHeight]
  # placement blockages count as taken, so the channels between macros stay free for wires
  set boxes {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {NONE UNPLACED}} {
      lappend boxes [$inst getBBox]
    }
  }
  foreach blockage [$block getBlockages] {
    lappend boxes [$blockage getBBox]
  }
  foreach box $boxes {
    if {[$box dy] <= $site_height && [dict exists $rows_at [$box yMin]]} {
      set near [dict get $rows_at [$box yMin]]
    } else {
      set near $row_boxes
    }
    foreach row_box $near {
      lassign $row_box x0 y0 x1 y1
      if {[$box yMin] < $y1 && [$box yMax] > $y0 && [$box xMin] < $x1 && [$box xMax] > $x0} {
        dict lappend taken "$x0 $y0" [list [$box xMin] [$box xMax]]
      }
    }
  }
  set free {}
  foreach row_box $row_boxes {
    lassign $row_box x0 y0 x1 y1
    set gaps {}
    set cursor $x0
    if {[dict exists $taken "$x0 $y0"]} {
      foreach span [lsort -integer -index 0 [dict get $taken "$x0 $y0"]] {
        lassign $span left right
        if {$left > $cursor} {
          lappend gaps [list $cursor $left]
        }
        set cursor [expr {max($cursor, $right)}]
      }
    }
    if {$cursor < $x1} {
      lappend gaps [list $cursor $x1]
    }
    lappend free $gaps
  }

  # Every other instance is locked until the spares are legalized and then given back its
  # status, so cells of the change that are only placed stay where they are.
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend held $inst
      $inst setPlacementStatus LOCKED
    }
  }

  # groups
  set spare_insts {}
  set spare_nets {}
  set group_insts [dict create]
  foreach point $spare_points {
    lassign $point column row x y
    set prefix spare_${column}_${row}
    set low_nets {}
    for {set index 0} {$index < $tie_low_cells} {incr index} {
      set low_net [odb::dbNet_create $block ${prefix}_low_$index]
      if {$low_net eq "NULL"} {
        error "spares: the block already has nets of $prefix"
      }
      lappend low_nets $low_net
    }
    lappend spare_nets {*}$low_nets
    set tied_inputs 0
    set grid_x [ord::microns_to_dbu $x]
    set grid_y [ord::microns_to_dbu $y]

    foreach entry $spare_group {
      lassign $entry kind master_name count
      set master [$db findMaster $master_name]
      set width [$master getWidth]
      for {set index 0} {$index < $count} {incr index} {
        set inst [odb::dbInst_create $block $master ${prefix}_${kind}_${index}]
        if {$inst eq "NULL"} {
          error "spares: the block already has ${prefix}_${kind}_${index}"
        }
        lappend spare_insts $inst
        dict lappend group_insts $prefix $inst

        # nearest free sites that fit the cell
        # The search box grows until the best place found lies within it, since a place
        # found in the box can be farther than one just outside it.
        set window [ord::microns_to_dbu 30.0]
        while {1} {
          set best {}
          set best_distance {}
          set row_index -1
          foreach row_box $row_boxes gaps $free {
            incr row_index
            lassign $row_box x0 y0 x1 y1
            set dy [expr {abs(($y0 + $y1) / 2 - $grid_y)}]
            if {$dy > $window} {
              continue
            }
            set gap_index -1
            foreach gap $gaps {
              incr gap_index
              lassign $gap left right
              if {$left >= $grid_x + $window} {
                break
              }
              if {$right - $left < $width || $right <= $grid_x - $window} {
                continue
              }
              set place [expr {$grid_x - $width / 2}]
              set place [expr {$x0 + round(double($place - $x0) / $site_width) * $site_width}]
              set place [expr {min(max($place, $left), $right - $width)}]
              set distance [expr {abs($place + $width / 2 - $grid_x) + $dy}]
              if {$best_distance eq "" || $distance < $best_distance} {
                set best [list $row_index $gap_index $place]
                set best_distance $distance
              }
            }
          }
          if {$best ne "" && $best_distance <= $window} {
            break
          }
          if {$window > [$core dx] + [$core dy]} {
            error "spares: no free place for $master_name near ($x, $y)"
          }
          set window [expr {$best eq "" ? 2 * $window : max(2 * $window, $best_distance)}]
        }
        lassign $best row_index gap_index place
        lassign [lindex $row_boxes $row_index] x0 y0 x1 y1 orient
        $inst setOrient $orient
        $inst setLocation $place $y0
        $inst setPlacementStatus PLACED

        # the cell splits its gap
        set gaps [lindex $free $row_index]
        lassign [lindex $gaps $gap_index] left right
        set rest {}
        if {$place > $left} {
          lappend rest [list $left $place]
        }
        if {$place + $width < $right} {
          lappend rest [list [expr {$place + $width}] $right]
        }
        lset free $row_index [lreplace $gaps $gap_index $gap_index {*}$rest]

        # ties
        foreach iterm [$inst getITerms] {
          set mterm [$iterm getMTerm]
          if {[$mterm getSigType] ne "SIGNAL" && [$mterm getSigType] ne "CLOCK"} {
            continue
          }
          if {$kind eq "tielo" && [$mterm getIoType] eq "OUTPUT"} {
            $iterm connect [lindex $low_nets $index]
          } elseif {[$mterm getIoType] eq "INPUT"} {
            set net_index [expr {$tied_inputs / $tie_fanout}]
            if {$net_index >= $tie_low_cells} {
              error "spares: a group has more than [expr {$tie_low_cells * $tie_fanout}] inputs"
            }
            $iterm connect [lindex $low_nets $net_index]
            incr tied_inputs
          }
        }
      }
    }
  }
  global_connect

  # legalize the spares alone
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
  set reasons [dict create]
  foreach point $skipped_points {
    dict incr reasons [lindex $point 2]
  }
  puts $report "groups [llength $spare_points], grid points left out [llength $skipped_points]"
  dict for {reason count} $reasons {
    puts $report "left out at $reason: $count"
  }

  set total_area 0.0
  array set master_count {}
  array set master_area {}
  foreach inst $spare_insts {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set name [$master getName]
    if {![info exists master_count($name)]} {
      set master_count($name) 0
      set master_area($name) 0.0
    }
    incr master_count($name)
    set master_area($name) [expr {$master_area($name) + $area}]
    set total_area [expr {$total_area + $area}]
  }
  foreach name [lsort [array names master_count]] {
    puts $report [format "master %-18s %5d cells %9.2f um2" $name $master_count($name) $master_area($name)]
  }
  puts $report [format "cells %d, area %.2f um2" [llength $spare_insts] $total_area]

  puts $report "group column row grid_x grid_y centre_x centre_y farthest_cell distance"
  set worst_distance 0.0
  foreach point $spare_points {
    lassign $point column row x y
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    set group_worst 0.0
    set farthest {}
    foreach inst [dict get $group_insts spare_${column}_${row}] {
      set box [$inst getBBox]
      set cell_x [expr {([ord::dbu_to_microns [$box xMin]] + [ord::dbu_to_microns [$box xMax]]) / 2}]
      set cell_y [expr {([ord::dbu_to_microns [$box yMin]] + [ord::dbu_to_microns [$box yMax]]) / 2}]
      set sum_x [expr {$sum_x + $cell_x}]
      set sum_y [expr {$sum_y + $cell_y}]
      incr count
      set distance [expr {abs($cell_x - $x) + abs($cell_y - $y)}]
      if {$distance >= $group_worst} {
        set group_worst $distance
        set farthest [$inst getName]
      }
    }
    set worst_distance [expr {max($worst_distance, $group_worst)}]
    puts $report [format "spare_%d_%d %d %d %.2f %.2f %.2f %.2f %s %.2f" $column $row $column $row $x $y \
      [expr {$sum_x / $count}] [expr {$sum_y / $count}] $farthest $group_worst]
  }
  puts $report [format "worst cell distance from its grid point %.2f um (x plus y)" $worst_distance]
  close $report
  puts [format "spares: %d groups, %d cells, %.2f um2, worst cell %.2f um from its grid point" \
    [llength $spare_points] [llength $spare_insts] $total_area $worst_distance]
}

place_spares 100.0
