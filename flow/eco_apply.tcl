set design_db $::env(BASE_DB)
set ::clock_tree_built 1
set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl
source $flow_dir/scan_stitch.tcl
source $flow_dir/eco_fill.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set reports $::env(REPORTS)
set changes [open $reports/1_apply_changes.rpt w]

set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -start_incremental

set kept_cells [dict create]
foreach inst [$block getInsts] {
  dict set kept_cells [$inst getName] 1
}

proc odb_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: no cell $name in the layout"
  }
  return $inst
}

proc plain_location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# nets whose pins change are routed anew
set touched_nets [dict create]
proc touch {net} {
  global touched_nets
  dict set touched_nets [$net getName] $net
}

# patch
set patch_file [open $::env(PATCH)]
set new_cells {}
set cell_pins [dict create]
set reset_like [dict create]
set reset_sources [dict create]
set joins {}
foreach line [split [read $patch_file] \n] {
  set fields [split $line \t]
  switch -- [lindex $fields 0] {
    cell { lappend new_cells [lrange $fields 1 3] }
    pin { dict lappend cell_pins [lindex $fields 1] [lrange $fields 2 3] }
    reset_source { dict set reset_sources [lindex $fields 1] [split [lindex $fields 2]] }
    reset { dict set reset_like [lindex $fields 1] [lindex $fields 2] }
    join { lappend joins [lrange $fields 1 3] }
    "" {}
    default { error "ECO: patch line not understood: $line" }
  }
}
close $patch_file

set new_nets [dict create]
proc patch_net {reference} {
  global block new_nets
  set words [split $reference]
  switch -- [lindex $words 0] {
    pin {
      set iterm [[find_inst [lindex $words 1]] findITerm [lindex $words 2]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "ECO: $reference is not connected"
      }
      touch [$iterm getNet]
      return [$iterm getNet]
    }
    port {
      set bterm [$block findBTerm [lindex $words 1]]
      if {$bterm eq "NULL"} {
        error "ECO: no port [lindex $words 1]"
      }
      touch [$bterm getNet]
      return [$bterm getNet]
    }
    new {
      set name [odb_name [lindex $words 1]]
      if {![dict exists $new_nets $name]} {
        if {[$block findNet $name] ne "NULL"} {
          error "ECO: net $name already exists in the layout"
        }
        dict set new_nets $name [odb::dbNet_create $block $name]
      }
      set net [dict get $new_nets $name]
      touch $net
      return $net
    }
  }
  error "ECO: patch reference not understood: $reference"
}

# new cells and their connections
set deferred {}
foreach cell $new_cells {
  lassign $cell name master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "ECO: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master [odb_name $name]]
  foreach pin [dict get $cell_pins $name] {
    lassign $pin pin_name reference
    if {[lindex [split $reference] 0] in {clock reset}} {
      lappend deferred [list $inst $pin_name $reference]
      continue
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
      error "ECO: $master_name has no pin $pin_name"
    }
    $iterm connect [patch_net $reference]
  }
}

# read join: each joined pin leaves its 1.0 net for the new one
foreach join $joins {
  lassign $join register pin reference
  set iterm [[find_inst $register] findITerm $pin]
  set old_net [$iterm getNet]
  touch $old_net
  $iterm disconnect
  $iterm connect [patch_net $reference]
  puts $changes "reconnected  $register/$pin  from [$old_net getName] to [[$iterm getNet] getName]"
}

# start places
set anchors {
  u_out_stage. u_out_stage.shifted_part*
  u_regs.      u_regs.read_hold*
}
set anchor_location [dict create]
foreach {prefix pattern} $anchors {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach inst [$block getInsts] {
    if {[dict exists $kept_cells [$inst getName]] && [string match $pattern [plain_name [$inst getName]]] \
        && [[$inst getMaster] getName] in $scan_masters} {
      lassign [plain_location $inst] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count == 0} {
    error "ECO: no 1.0 register matches $pattern"
  }
  dict set anchor_location $prefix [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
set location [dict create]
set window_of [dict create]
# The free sites are the fill cells' sites. Each group of new cells (a count, the flag, the read
# join, shared decode) takes the nearest window to the logic it serves that has four times its
# area free. Groups are taken in order, and each uses up that much of its window, so that the
# groups keep apart: four counts in one window left the router 30% short of tracks there.
# The register file's rows have too few free sites for a compact count (about 13% within 100 um
# of the read register), and a count spread over them misses the period along its carry. The
# counts therefore sit beside the output stage, whose flags they count, with their selection
# beside them, so that 16 selected bits cross to the read register rather than 64 count bits.
# Gates that synthesis left at the top level sit between the flag and the counts.
set filler_count [save_fillers]
puts "ECO: $filler_count fill cells taken out for legalization"

set bin [ord::microns_to_dbu 10]
set core [$block getCoreArea]
set columns [expr {[$core getDX] / $bin + 1}]
set rows [expr {[$core getDY] / $bin + 1}]
# free area by bin, from the gaps that the fill leaves: gaps of five sites or more for any cell,
# and those as wide as a scan flop for the registers
set flop_width [[$db findMaster sg13g2_sdfrbpq_1] getWidth]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [ord::dbu_to_microns [$site getHeight]]
set spans [dict create]
foreach filler $saved_fillers {
  lassign $filler name master_name x y
  dict lappend spans $y [list $x [expr {$x + [[$db findMaster $master_name] getWidth]}]]
}
set free [dict create]
set free_wide [dict create]
dict for {y row_spans} $spans {
  set gaps {}
  foreach span [lsort -integer -index 0 $row_spans] {
    lassign $span left right
    if {[llength $gaps] > 0 && [lindex $gaps end 1] == $left} {
      lset gaps end 1 $right
    } else {
      lappend gaps [list $left $right]
    }
  }
  foreach gap $gaps {
    lassign $gap left right
    set width [expr {$right - $left}]
    if {$width < 5 * $site_width} {
      continue
    }
    set area [expr {[ord::dbu_to_microns $width] * $row_height}]
    set key [expr {(($left + $right) / 2 - [$core xMin]) / $bin}],[expr {($y - [$core yMin]) / $bin}]
    dict set free $key [expr {([dict exists $free $key] ? [dict get $free $key] : 0.0) + $area}]
    if {$width >= $flop_width} {
      dict set free_wide $key [expr {([dict exists $free_wide $key] ? [dict get $free_wide $key] : 0.0) + $area}]
    }
  }
}

# window sums from a running total over the bins
proc build_totals {map_name totals_name} {
  global columns rows
  upvar #0 $map_name map $totals_name totals
  array unset totals
  for {set column 0} {$column <= $columns} {incr column} {
    set totals($column,0) 0.0
  }
  for {set row 1} {$row <= $rows} {incr row} {
    set totals(0,$row) 0.0
    set line 0.0
    for {set column 1} {$column <= $columns} {incr column} {
      set key [expr {$column - 1}],[expr {$row - 1}]
      if {[dict exists $map $key]} {
        set line [expr {$line + [dict get $map $key]}]
      }
      set totals($column,$row) [expr {$totals($column,[expr {$row - 1}]) + $line}]
    }
  }
}
proc window_free {totals_name column row half} {
  global columns rows
  upvar #0 $totals_name totals
  set left [expr {max(0, $column - $half)}]
  set right [expr {min($columns, $column + $half)}]
  set bottom [expr {max(0, $row - $half)}]
  set top [expr {min($rows, $row + $half)}]
  return [expr {$totals($right,$top) - $totals($left,$top) - $totals($right,$bottom) + $totals($left,$bottom)}]
}
proc use_window {map_name column row half share} {
  upvar #0 $map_name map
  for {set i -$half} {$i < $half} {incr i} {
    for {set j -$half} {$j < $half} {incr j} {
      set key [expr {$column + $i}],[expr {$row + $j}]
      if {[dict exists $map $key]} {
        dict set map $key [expr {[dict get $map $key] * (1.0 - $share)}]
      }
    }
  }
}

set group_cells [dict create]
set group_area [dict create]
set group_flop_area [dict create]
foreach cell $new_cells {
  lassign $cell name master_name group
  set master [$db findMaster $master_name]
  if {![dict exists $group_flop_area $group]} {
    dict set group_flop_area $group 0.0
  }
  if {$master_name in $scan_masters} {
    dict set group_flop_area $group [expr {[dict get $group_flop_area $group] \
      + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  dict lappend group_cells $group [find_inst [odb_name $name]]
  dict set group_area $group [expr {([dict exists $group_area $group] ? [dict get $group_area $group] : 0.0) \
    + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
# the read join goes first, beside the read register, and the count selection last, beside the
# counts
set order {}
foreach group [lsort [dict keys $group_cells]] {
  if {[string match *read_join $group]} {
    set order [linsert $order 0 $group]
  } elseif {![string match *read_select $group]} {
    lappend order $group
  }
}
foreach group [dict keys $group_cells] {
  if {[string match *read_select $group]} {
    lappend order $group
  }
}
set count_centers {}

# the window grows up to 120 um until it holds the group's area four times over; a group takes
# the window whose far edge is nearest to its anchor
set reach 100
set new_insts {}
foreach group $order {
  set anchor [dict get $anchor_location u_regs.]
  if {[string match u_out_stage.* $group] || [string match *g_clip_count* $group] || [string first . $group] < 0} {
    set anchor [dict get $anchor_location u_out_stage.]
  }
  if {[string match *read_select $group]} {
    set anchor [list [expr {round([::tcl::mathop::+ {*}[lmap center $count_centers {lindex $center 0}]] / [llength $count_centers])}] \
      [expr {round([::tcl::mathop::+ {*}[lmap center $count_centers {lindex $center 1}]] / [llength $count_centers])}]]
  }
  set anchor_column [expr {([lindex $anchor 0] - [$core xMin]) / $bin}]
  set anchor_row [expr {([lindex $anchor 1] - [$core yMin]) / $bin}]
  set need [expr {4.0 * [dict get $group_area $group]}]
  set need_wide [expr {4.0 * [dict get $group_flop_area $group]}]
  build_totals free totals
  build_totals free_wide totals_wide
  set best {}
  set best_score {}
  foreach half {2 3 4 5 6} {
    for {set column [expr {max(0, $anchor_column - $reach)}]} {$column <= min($columns - 1, $anchor_column + $reach)} {incr column} {
      for {set row [expr {max(0, $anchor_row - $reach)}]} {$row <= min($rows - 1, $anchor_row + $reach)} {incr row} {
        set score [expr {abs($column - $anchor_column) + abs($row - $anchor_row) + $half}]
        if {$best_score ne {} && $score >= $best_score} {
          continue
        }
        set sum [window_free totals $column $row $half]
        if {$sum >= $need && [window_free totals_wide $column $row $half] >= $need_wide} {
          set best [list $column $row $half $sum [window_free totals_wide $column $row $half]]
          set best_score $score
        }
      }
    }
  }
  if {$best eq {}} {
    error "ECO: no window near the anchor of $group has [format %.0f $need] um2 free"
  }
  lassign $best column row half sum sum_wide
  use_window free $column $row $half [expr {$need / $sum}]
  if {$need_wide > 0} {
    use_window free_wide $column $row $half [expr {$need_wide / $sum_wide}]
  }
  set best_distance [expr {abs($column - $anchor_column) + abs($row - $anchor_row)}]
  set x [expr {[$core xMin] + $column * $bin}]
  set y [expr {[$core yMin] + $row * $bin}]
  if {[string match *g_clip_count* $group]} {
    lappend count_centers [list $x $y]
  }
  puts $changes [format "group  %-28s %4d cells %7.1f um2 at %8.2f %8.2f, %6.1f um from its anchor, window %d um" \
    $group [llength [dict get $group_cells $group]] [dict get $group_area $group] [ord::dbu_to_microns $x] \
    [ord::dbu_to_microns $y] [expr {10.0 * $best_distance}] [expr {20 * $half}]]
  set half_size [expr {$half * $bin}]
  foreach inst [dict get $group_cells $group] {
    dict set location [$inst getName] [list $x $y]
    dict set window_of [$inst getName] [list [expr {$x - $half_size}] [expr {$y - $half_size}] \
      [expr {$x + $half_size}] [expr {$y + $half_size}]]
    lappend new_insts $inst
  }
}

# within its window each cell moves towards the cells it connects to, so that chains of gates
# (the counts' carry) start beside each other
for {set pass 0} {$pass < 20} {incr pass} {
  foreach inst $new_insts {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 20} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        if {[dict exists $location [$other_inst getName]]} {
          lassign [dict get $location [$other_inst getName]] other_x other_y
        } else {
          lassign [plain_location $other_inst] other_x other_y
        }
        incr sum_x $other_x
        incr sum_y $other_y
        incr count
      }
    }
    if {$count > 0} {
      lassign [dict get $window_of [$inst getName]] left bottom right top
      dict set location [$inst getName] [list [expr {min($right, max($left, $sum_x / $count))}] \
        [expr {min($top, max($bottom, $sum_y / $count))}]]
    }
  }
}
foreach inst $new_insts {
  lassign [dict get $location [$inst getName]] x y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# legalization into free sites, 1.0 cells fixed
lock_cells $kept_cells
detailed_placement -use_diamond_legalizer -report_file_name $reports/1_apply_placement.rpt
foreach inst $new_insts {
  lassign [dict get $location [$inst getName]] x y
  set moved [distance [list $x $y] [plain_location $inst]]
  puts $changes [format "placed  %-50s %-18s %9.2f %9.2f  %7.2f um from its group's place" [plain_name [$inst getName]] \
    [[$inst getMaster] getName] [ord::dbu_to_microns [lindex [plain_location $inst] 0]] \
    [ord::dbu_to_microns [lindex [plain_location $inst] 1]] [ord::dbu_to_microns $moved]]
}

# scan chains of clk_core
# Each chain is traced back from every scan flop's SCD through buffers to the flop before it.
set fanout_limit 8
set chain_ceiling 1420
proc scan_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq {}} {
      return {}
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] in $::scan_masters} {
      return [list flop $inst]
    }
    set inputs {}
    foreach candidate [$inst getITerms] {
      if {[$candidate isInputSignal]} {
        lappend inputs $candidate
      }
    }
    if {[llength $inputs] != 1} {
      return {}
    }
    set net [[lindex $inputs 0] getNet]
  }
  return {}
}

set successor [dict create]
set chain_head [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters || ![dict exists $kept_cells [$inst getName]]} {
    continue
  }
  set source [scan_source [$inst findITerm SCD]]
  if {$source eq {}} {
    error "ECO: no scan source behind [$inst getName]"
  }
  lassign $source kind from
  if {$kind eq "port"} {
    dict set chain_head $from $inst
  } else {
    dict set successor $from $inst
  }
}
set chain_of [dict create]
set chain_length [dict create]
set chain_group [dict create]
dict for {port head} $chain_head {
  if {![regexp {scan_in\[([0-9]+)\]} [plain_name $port] -> bit]} {
    error "ECO: chain starts at $port"
  }
  set length 0
  for {set inst $head} {$inst ne {}} {} {
    dict set chain_of $inst $bit
    set source [clock_source [$inst findITerm CLK]]
    dict set chain_group $inst [list [lindex $source 0] [skew_group [lindex $source 1]]]
    incr length
    set inst [expr {[dict exists $successor $inst] ? [dict get $successor $inst] : {}}]
  }
  dict set chain_length $bit $length
}

set new_flops {}
foreach inst $new_insts {
  if {[[$inst getMaster] getName] in $scan_masters} {
    lappend new_flops $inst
  }
}
foreach inst $new_flops {
  set here [plain_location $inst]
  set best {}
  set best_cost {}
  dict for {before after} $successor {
    set bit [dict get $chain_of $before]
    if {$bit > 15 || [dict get $chain_length $bit] >= $chain_ceiling} {
      continue
    }
    if {[dict get $chain_group $before] ne {clk_core base} || [dict get $chain_group $after] ne {clk_core base}} {
      continue
    }
    set cost [expr {[distance $here [plain_location $before]] + [distance $here [plain_location $after]] \
      - [distance [plain_location $before] [plain_location $after]]}]
    if {$best_cost eq {} || $cost < $best_cost} {
      set best [list $before $after]
      set best_cost $cost
    }
  }
  if {$best eq {}} {
    error "ECO: no clk_core chain has room for [$inst getName]"
  }
  lassign $best before after
  set bit [dict get $chain_of $before]
  set scan_data [[$after findITerm SCD] getNet]
  touch $scan_data
  [$after findITerm SCD] disconnect
  [$inst findITerm SCD] connect $scan_data
  [$after findITerm SCD] connect [[$inst findITerm Q] getNet]
  dict set successor $before $inst
  dict set successor $inst $after
  dict set chain_of $inst $bit
  dict set chain_group $inst {clk_core base}
  dict incr chain_length $bit
  puts $changes "scan  [plain_name [$inst getName]]  chain $bit between [plain_name [$before getName]] and [plain_name [$after getName]]"
}

# chain table in the stitch step's format, for the scan shift check
set chain_report [open $reports/scan_chains.rpt w]
puts $chain_report [format "%-5s %-8s %6s  %-40s %s" chain clock flops "skew groups in order" "last flop"]
foreach port [lsort -dictionary [dict keys $chain_head]] {
  regexp {scan_in\[([0-9]+)\]} [plain_name $port] -> bit
  set runs {}
  set length 0
  for {set inst [dict get $chain_head $port]} {$inst ne {}} {} {
    lassign [dict get $chain_group $inst] clock group
    if {[lindex $runs end] ne $group} {
      lappend runs $group
    }
    incr length
    set last $inst
    set inst [expr {[dict exists $successor $inst] ? [dict get $successor $inst] : {}}]
  }
  puts $chain_report [format "%-5d %-8s %6d  %-40s %s" $bit $clock $length [join $runs ,] [plain_name [$last getName]]]
  puts $changes "chain $bit holds $length registers"
  if {$length > $chain_ceiling} {
    error "ECO: chain $bit holds $length registers, over $chain_ceiling"
  }
}
close $chain_report

# loads of a net, and the nearest net of a set with room under the fanout limit
proc load_count {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

proc nearest_net {nets here} {
  global fanout_limit
  set best {}
  set best_distance {}
  foreach net $nets {
    if {[load_count $net] >= $fanout_limit} {
      continue
    }
    foreach iterm [$net getITerms] {
      set far [distance $here [plain_location [$iterm getInst]]]
      if {$best_distance eq {} || $far < $best_distance} {
        set best $net
        set best_distance $far
      }
    }
  }
  return [list $best $best_distance]
}

# scan enable from the nearest scan_en tree net with room
set scan_enable_nets [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters && [dict exists $kept_cells [$inst getName]]} {
    set net [[$inst findITerm SCE] getNet]
    dict set scan_enable_nets [$net getName] $net
  }
}
foreach inst $new_flops {
  lassign [nearest_net [dict values $scan_enable_nets] [plain_location $inst]] net far
  if {$net eq {}} {
    error "ECO: no scan_en net has room for [$inst getName]"
  }
  touch $net
  [$inst findITerm SCE] connect $net
  puts $changes [format "scan_en  %s  on %s (%.1f um)" [plain_name [$inst getName]] [$net getName] [ord::dbu_to_microns $far]]
}

# clock from the nearest ungated leaf of the base register tree
# A leaf qualifies if every sink is a flop of the base group and its source is clk_core with
# no clock gate on the way.
# The port registers' leaves hang behind pad cells of their own (port_N_pad) that move them late
# in the window, and the root pad (core_root_pad) is above every leaf. The new registers take only
# leaves with no pad below the root.
proc delay_cells {net} {
  set count 0
  while {$net ne "NULL"} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {}} {
      return $count
    }
    if {[string match port_*_pad* [$driver getName]]} {
      incr count
    }
    set clock_pin [$driver findITerm CLK]
    if {$clock_pin ne "NULL"} {
      set net [$clock_pin getNet]
      continue
    }
    set next "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set next [$iterm getNet]
      }
    }
    set net $next
  }
  return $count
}

set clock_leaves [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters || ![dict exists $kept_cells [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {[dict exists $clock_leaves [$net getName]]} {
    continue
  }
  set leaf 1
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ni $scan_masters} {
      set leaf 0
    }
  }
  set source [clock_source [$inst findITerm CLK]]
  if {$leaf && [lindex $source 0] eq "clk_core" && [lindex $source 1] eq {}} {
    dict set clock_leaves [$net getName] $net
  }
}
set fewest {}
set leaf_delays [dict create]
foreach net [dict values $clock_leaves] {
  set count [delay_cells $net]
  dict set leaf_delays [$net getName] $count
  if {$fewest eq {} || $count < $fewest} {
    set fewest $count
  }
}
dict for {name count} $leaf_delays {
  if {$count > $fewest} {
    dict unset clock_leaves $name
  }
}
puts "ECO: [dict size $clock_leaves] ungated clk_core leaf nets"

proc leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "ECO: clock net [$net getName] has no driver"
}

proc leaf_input {net} {
  foreach iterm [[leaf_driver $net] getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  error "ECO: the driver of clock net [$net getName] has no input"
}

# A leaf that passes the fanout limit is split by a new leaf buffer beside the old one and on the
# same parent net, so its sinks see about the old leaf's insertion delay and the parent net gains
# one input and no wire. No ungated leaf lies within 120 um of the counts (the output stage's
# registers are gated), so the new buffer drives its sinks over up to 300 um: a buf_16 keeps that
# within the clock slew limit, where a buf_4 gave 196 ps against 150 ps at the typical corner.
# A buffer among the sinks instead took the wire onto the parent net and delayed its other
# leaves by 80 ps.
set leaf_master sg13g2_buf_16
proc split_leaf {leaf} {
  global block changes
  set driver [leaf_driver $leaf]
  set input [leaf_input $leaf]
  set count [dict size $::eco_leaves]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::leaf_master] clkbuf_eco_leaf_$count]
  set net [odb::dbNet_create $block clknet_eco_leaf_$count]
  $net setSigType CLOCK
  [$buffer findITerm [[$input getMTerm] getName]] connect [$input getNet]
  foreach iterm [$buffer getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  lassign [$driver getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  touch [$input getNet]
  dict set ::eco_leaves [$buffer getName] $buffer
  puts $changes [format "leaf buffer  %s  %s  on %s, splitting %s (%s)" [$buffer getName] $::leaf_master \
    [[$input getNet] getName] [$leaf getName] [plain_name [$driver getName]]]
  return $net
}

# A register joins an ungated leaf with room only where one of its sinks is near, since a long
# branch would delay the leaf's own sinks. The rest of a group (a count, the flag) takes new leaf
# buffers that split the leaves nearest to it, each beside the old leaf's buffer and on its parent
# net, once on each parent before any parent takes a second, so a parent net gains one or two
# small inputs and its other leaves keep their delay.
set cell_group [dict create]
foreach cell $new_cells {
  dict set cell_group [odb_name [lindex $cell 0]] [lindex $cell 2]
}
set clock_groups [dict create]
foreach item $deferred {
  lassign $item inst pin reference
  if {[lindex [split $reference] 0] ne "clock"} {
    continue
  }
  if {[lindex [split $reference] 1] ne "clk_core"} {
    error "ECO: [$inst getName] is clocked by [lindex [split $reference] 1], which takes no ECO register"
  }
  dict lappend clock_groups [dict get $cell_group [$inst getName]] $item
}
set eco_leaves [dict create]
set split_parents [dict create]
set near [ord::microns_to_dbu 40]
set reach [ord::microns_to_dbu 300]
dict for {group items} $clock_groups {
  set sum_x 0
  set sum_y 0
  foreach item $items {
    lassign [plain_location [lindex $item 0]] x y
    incr sum_x $x
    incr sum_y $y
  }
  set center [list [expr {$sum_x / [llength $items]}] [expr {$sum_y / [llength $items]}]]
  set left {}
  foreach item $items {
    lassign $item inst pin
    lassign [nearest_net [dict values $clock_leaves] [plain_location $inst]] net far
    if {$net ne {} && $far <= $near} {
      touch $net
      [$inst findITerm $pin] connect $net
      puts $changes [format "clock  %s  on %s (a sink %.1f um away, %d sinks now)" [plain_name [$inst getName]] \
        [$net getName] [ord::dbu_to_microns $far] [load_count $net]]
    } else {
      lappend left $item
    }
  }
  set candidates {}
  foreach net [dict values $clock_leaves] {
    set far [distance $center [plain_location [leaf_driver $net]]]
    if {$far <= $reach && ![dict exists $eco_leaves [[leaf_driver $net] getName]]} {
      lappend candidates [list $far $net]
    }
  }
  foreach {splits candidate} [concat {*}[lmap candidate [lsort -integer -index 0 $candidates] {list 1 $candidate}] \
      {*}[lmap candidate [lsort -integer -index 0 $candidates] {list 2 $candidate}]] {
    if {[llength $left] == 0} {
      break
    }
    lassign $candidate far leaf
    set parent [[leaf_input $leaf] getNet]
    set done [expr {[dict exists $split_parents [$parent getName]] ? [dict get $split_parents [$parent getName]] : 0}]
    if {$done >= $splits || [load_count $parent] >= $fanout_limit} {
      continue
    }
    dict incr split_parents [$parent getName]
    set net [split_leaf $leaf]
    dict set clock_leaves [$net getName] $net
    while {[llength $left] > 0 && [load_count $net] < $fanout_limit} {
      lassign [lindex $left 0] inst pin
      set left [lrange $left 1 end]
      touch $net
      [$inst findITerm $pin] connect $net
      puts $changes [format "clock  %s  on %s (split leaf %.1f um from the group, %d sinks now)" [plain_name [$inst getName]] \
        [$net getName] [ord::dbu_to_microns $far] [load_count $net]]
    }
  }
  if {[llength $left] > 0} {
    error "ECO: the clk_core leaves within [ord::dbu_to_microns $reach] um of $group have no room for [llength $left] of its registers"
  }
}
if {[dict size $eco_leaves] > 0} {
  detailed_placement -use_diamond_legalizer
}

# reset from the reset net of the nearest 1.0 register on the same reset source
set reset_nets [dict create]
dict for {key registers} $reset_sources {
  set nets [dict create]
  foreach register $registers {
    set net [[[find_inst $register] findITerm RESET_B] getNet]
    dict set nets [$net getName] $net
  }
  dict set reset_nets $key [dict values $nets]
}
foreach item $deferred {
  lassign $item inst pin reference
  if {[lindex [split $reference] 0] ne "reset"} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  lassign [nearest_net [dict get $reset_nets [dict get $reset_like $name]] [plain_location $inst]] net far
  if {$net eq {}} {
    error "ECO: no reset net on the source of [$inst getName] has room"
  }
  touch $net
  [$inst findITerm $pin] connect $net
  puts $changes [format "reset  %s  on %s (%.1f um)" $name [$net getName] [ord::dbu_to_microns $far]]
}

foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] eq "NULL" && [$iterm getIoType] eq "INPUT"} {
      error "ECO: [$inst getName]/[[$iterm getMTerm] getName] is left open"
    }
  }
}

# spare cell groups
# The spare groups are placed here, after the new logic and before fill and routing, while the
# fill is out and every 1.0 cell is locked; the fill is put back around them below.
source $flow_dir/spares.tcl

# routes of the new and touched nets
foreach net [dict values $touched_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $reports/1_apply_congestion.rpt
repair_antennas sg13g2_antennanp -ratio_margin 20

set fill_report [open $reports/1_apply_fill.rpt w]
set fill_removed [restore_fillers $kept_cells $fill_report]
close $fill_report
filler_placement -prefix ECO_FILLER_ $fill_masters
global_connect
unlock_cells
check_placement -verbose

detailed_route -output_drc $reports/1_apply_drc.rpt -verbose 1
check_antennas -report_file $reports/1_apply_antenna.rpt

# change list
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $kept_cells [$inst getName]]} {
    incr added
    if {[[$inst getMaster] getType] ne "CORE_SPACER" && [lsearch -exact $new_insts $inst] < 0} {
      puts $changes "added  [plain_name [$inst getName]]  [[$inst getMaster] getName]"
    }
  }
}
puts $changes "cells added $added (new logic [llength $new_insts]), fill cells removed $fill_removed"
puts $changes "nets routed anew [dict size $touched_nets]"
foreach name [lsort [dict keys $touched_nets]] {
  puts $changes "net  $name"
}
close $changes
puts "ECO: [llength $new_insts] cells of the patch, $fill_removed fill cells removed, [dict size $touched_nets] nets routed anew"

set net_list [open $::env(RESULTS)/1_apply_nets.txt w]
foreach name [lsort [dict keys $touched_nets]] {
  puts $net_list $name
}
close $net_list
set cell_list [open $::env(RESULTS)/1_apply_cells.txt w]
foreach inst [$block getInsts] {
  if {![dict exists $kept_cells [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
    puts $cell_list [$inst getName]
  }
}
close $cell_list

write_db $::env(RESULTS)/1_apply.odb
write_def $::env(RESULTS)/1_apply.def

set drc_file [open $reports/1_apply_drc.rpt]
set violations [regexp -all {violation type} [read $drc_file]]
close $drc_file
if {$violations > 0} {
  error "ECO: the route left $violations violations, see $reports/1_apply_drc.rpt"
}
