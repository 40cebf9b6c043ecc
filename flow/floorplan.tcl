source [file dirname [info script]]/setup.tcl

set block [ord::get_db_block]
set flow_dir [file dirname [info script]]

proc snap {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc to_dbu {value} {
  return [ord::microns_to_dbu $value]
}

# synthesized area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# core and die
set target_utilization 0.62
set aspect_ratio 1.6
set site_width 0.48
set row_height 3.78
# the margin is a whole number of sites and of Metal3 tracks, so the core starts on both grids
set core_margin 30.24

# The chip's floorplan holds the block's outline, so from release 1.4 on the core keeps the size
# that release 1.3 took at this target, as long as the synthesized cells fill it within a point
# of the target.
set core_width 2544.48
set core_height 1587.60
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
if {abs($utilization - $target_utilization) > 0.01 || abs($core_width / $core_height - $aspect_ratio) > 0.01} {
  error [format "floorplan: the core would start at %.4f utilization" $utilization]
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]

puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]

# routing tracks on the cell grid
set track_x 0.48
set track_y 0.42
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_x -y_offset 0 -y_pitch $track_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# macro query
proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match *${pattern}* [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro query $pattern matched [llength $found] instances"
  }
  return [lindex $found 0]
}

proc macro_width {inst} {
  return [ord::dbu_to_microns [[$inst getMaster] getWidth]]
}

proc macro_height {inst} {
  return [ord::dbu_to_microns [[$inst getMaster] getHeight]]
}

set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_margin + $core_width}]
set core_y1 [expr {$core_margin + $core_height}]
set macro_gap 40.0
set macro_halo_x 10.0
set macro_halo_y 20.0
set spine_gap [expr {2 * $row_height}]

proc place_row {names x y orientation {gap 0.0}} {
  global macro_gap site_width
  set gap [expr {max($gap, $macro_gap)}]
  foreach name $names {
    set inst [find_macro $name]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    set x [snap_up [expr {$x + [macro_width $inst] + $gap}] $site_width]
  }
  return [expr {$x - $gap}]
}

# row N along the north edge, pins down
set north_row {u_ring_c1a0 u_ring_c1a1 u_code_c0 u_code_c1}
set north_height [macro_height [find_macro u_ring_c1a0]]
set north_y [expr {$core_y0 + [snap [expr {$core_height - $north_height}] $row_height]}]
place_row $north_row $core_x0 $north_y R0
set north_end [expr {[ord::dbu_to_microns [[[find_macro u_code_c1] getBBox] xMax]]}]

# row S along the south edge, pins up
set south_row {u_ring_c0a0 u_ring_c0a1}
set south_height [macro_height [find_macro u_ring_c0a0]]
place_row $south_row $core_x0 $core_y0 MX
set south_end [expr {[ord::dbu_to_microns [[[find_macro u_ring_c0a1] getBBox] xMax]]}]

# spine, banks 0 and 1 face the upper tile row, 3 and 2 the lower
set bank_width [macro_width [find_macro u_wbank0]]
set bank_height [macro_height [find_macro u_wbank0]]
# Every wire that crosses the spine away from its ends, the macro branch of the clock tree
# among them, goes through the channel between its halves, so that channel is twice the gap
# of the other rows.
set spine_channel [expr {2 * $macro_gap}]
set spine_width [expr {2 * $bank_width + $spine_channel}]
set spine_x [expr {$core_x0 + [snap [expr {($core_width - $spine_width) / 2}] $site_width]}]
set spine_mid [expr {$core_y0 + [snap [expr {$core_height / 2}] $row_height]}]
set upper_bank_y [expr {$spine_mid + $spine_gap / 2}]
set lower_bank_y [snap [expr {$spine_mid - $spine_gap / 2 - $bank_height}] $track_y]
place_row {u_wbank0 u_wbank1} $spine_x $upper_bank_y MX $spine_channel
place_row {u_wbank3 u_wbank2} $spine_x $lower_bank_y R0 $spine_channel
set spine_end [ord::dbu_to_microns [[[find_macro u_wbank1] getBBox] xMax]]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts [format "macro %-40s %-32s %-3s at %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
      [$inst getOrient] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  }
}

# rows clear of the macros and their halos
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# soft blockages over the channels between macros in a row
proc channel_blockages {names} {
  global macro_halo_x
  set previous {}
  foreach name $names {
    set box [[find_macro $name] getBBox]
    if {$previous != {}} {
      set blockage [odb::dbBlockage_create [ord::get_db_block] \
        [expr {[$previous xMax] + [to_dbu $macro_halo_x]}] [$box yMin] \
        [expr {[$box xMin] - [to_dbu $macro_halo_x]}] [$box yMax]]
      $blockage setSoft
    }
    set previous $box
  }
}
channel_blockages $north_row
channel_blockages $south_row
channel_blockages {u_wbank0 u_wbank1}
channel_blockages {u_wbank3 u_wbank2}

# north pins from 40 um east of row N to the core's east edge, at most seven Metal2 tracks apart
set north_pins {}
foreach pattern {pc_strobe pc_addr* pc_data* clk_cfg rst_cfg_n cfg_req cfg_write cfg_addr* cfg_wdata* cfg_ack cfg_rdata*} {
  set ports [lmap port [get_ports $pattern] {get_full_name $port}]
  lappend north_pins {*}[lsort -dictionary $ports]
}
set x [snap_up [expr {$north_end + $macro_gap}] $site_width]
set north_span [expr {$die_width - $core_margin - $x}]
set pin_pitch [expr {min(7 * $site_width, floor($north_span / ([llength $north_pins] - 1) / $site_width) * $site_width)}]
if {$pin_pitch < 4 * $site_width} {
  error "north pins need [llength $north_pins] places at [expr {4 * $site_width}] um from x = $x um, past the core"
}
foreach port $north_pins {
  place_pin -pin_name $port -layer Metal2 -location [list $x $die_height] -force_to_die_boundary
  set x [expr {$x + $pin_pitch}]
}

place_pin -pin_name clk_core -layer Metal2 \
  -location [list [snap [expr {$die_width / 2}] $site_width] 0] -force_to_die_boundary

set lower_band_y0 [expr {$core_y0 + $south_height + $macro_halo_y}]
set lower_band_y1 [expr {$lower_bank_y - $macro_halo_y}]
set upper_band_y0 [expr {$upper_bank_y + $bank_height + $macro_halo_y}]
set upper_band_y1 [expr {$north_y - $macro_halo_y}]

# west, east and south pins
set_io_pin_constraint -pin_names [get_ports {smp_* clk_smp rst_smp_n}] \
  -region left:[format %.2f $lower_band_y0]-[format %.2f $lower_band_y1]
set_io_pin_constraint -pin_names [get_ports {chip_*}] \
  -region right:[format %.2f $lower_band_y0]-[format %.2f $upper_band_y1]
set_io_pin_constraint -pin_names [get_ports {rst_core_n scan_en test_mode scan_in* scan_out*}] \
  -region bottom:[format %.2f [expr {$south_end + $macro_gap}]]-[format %.2f $core_x1]
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 -min_distance_in_tracks

# one tie cell for each tied pin
# Synthesis shares a tie cell among all the pins that it ties, so a single cell would drive
# the delay inputs of every macro across the die; each pin gets its own next to it.
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI

# scan flops
source $flow_dir/scan_swap.tcl
source $flow_dir/scan_stitch.tcl
stitch_scan_chains name

# region sizing from the area per module
set region_density 0.70
set channel 10.0

proc tile_pattern {k} {
  return "(^|\\.)g(en)?_(tile|slice)\\\[$k\\\]\\."
}

set region_modules [list \
  out_stage {^u_out_stage\.} \
  nlms {^u_nlms\.} \
  regs {^u_regs\.} \
  smp_fifo {^u_smp_fifo\.}]
for {set k 0} {$k < 8} {incr k} {
  lappend region_modules tile$k [tile_pattern $k]
}

# Synthesis keeps the hierarchy only in register and kept-cell names, so every cell with a
# made-up name takes the module of the nearest named cell, searched over nets of small fanout.
# A made-up name can still carry a unit's path (u_filter_array._123_ in a flattened tile), so
# the leaf name decides.
set module_of [dict create]
set queue {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[[$inst getMaster] isBlock] || [string first . $name] < 0 || [regexp {\._[0-9]+_$} $name]} {
    continue
  }
  set label other
  foreach {region pattern} $region_modules {
    if {[regexp $pattern $name]} {
      set label $region
      break
    }
  }
  dict set module_of $inst $label
  lappend queue $inst
}
set head 0
while {$head < [llength $queue]} {
  set inst [lindex $queue $head]
  incr head
  set label [dict get $module_of $inst]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set neighbours [$net getITerms]
    if {[llength $neighbours] > 32} {
      continue
    }
    foreach neighbour $neighbours {
      set other [$neighbour getInst]
      if {![dict exists $module_of $other] && ![[$other getMaster] isBlock]} {
        dict set module_of $other $label
        lappend queue $other
      }
    }
  }
}

set module_members [dict create]
set module_area [dict create]
dict for {inst label} $module_of {
  set master [$inst getMaster]
  dict lappend module_members $label $inst
  dict incr module_area $label [expr {[$master getWidth] * [$master getHeight]}]
}

proc area_of {label} {
  global module_area
  if {![dict exists $module_area $label]} {
    return 0.0
  }
  return [expr {[dict get $module_area $label] / double([ord::microns_to_dbu 1.0]) ** 2}]
}

proc make_region {name boxes} {
  global module_members
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]
  }
  set group [odb::dbGroup_create $region $name]
  set members {}
  if {[dict exists $module_members $name]} {
    set members [dict get $module_members $name]
  }
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "region %-10s %6d cells %9.0f um2 in %s" $name [llength $members] [area_of $name] \
    [lmap box $boxes {lmap value $box {format %.2f $value}}]]
  if {[llength $members] == 0} {
    error "region $name has no cells"
  }
}

# east column, out stage between two NLMS boxes
set nlms_area [area_of nlms]
set out_area [area_of out_stage]
set regs_area [area_of regs]
set fifo_area [area_of smp_fifo]

set regs_x0 [snap_up [expr {$north_end + $macro_gap}] $site_width]
set regs_height [snap_up [expr {$regs_area / ($region_density * ($core_x1 - $regs_x0))}] $row_height]
set regs_y0 [expr {$core_y1 - $regs_height}]

set east_y0 $lower_band_y0
set east_y1 [expr {min($upper_band_y1, $regs_y0 - $channel)}]
set east_width [snap_up [expr {($nlms_area + $out_area) / ($region_density * ($east_y1 - $east_y0))}] $site_width]
set east_x0 [expr {$core_x1 - $east_width}]
set out_x0 [expr {max($east_x0, [snap_up [expr {$spine_end + $macro_halo_x + $channel}] $site_width])}]
set out_height [snap_up [expr {$out_area / ($region_density * ($core_x1 - $out_x0))}] $row_height]
set out_y0 [snap [expr {$spine_mid - $out_height / 2}] $row_height]
set out_y1 [expr {$out_y0 + $out_height}]

set fifo_width [snap_up [expr {$fifo_area / ($region_density * ($lower_band_y1 - $lower_band_y0))}] $site_width]

puts [format "module area: tiles %.0f, nlms %.0f, out stage %.0f, regs %.0f, fifo %.0f, other %.0f um2" \
  [expr {[area_of tile0] + [area_of tile1] + [area_of tile2] + [area_of tile3] + [area_of tile4] + \
    [area_of tile5] + [area_of tile6] + [area_of tile7]}] $nlms_area $out_area $regs_area $fifo_area [area_of other]]

# tile rows beside the spine, tiles 0 to 3 above running east, 7 to 4 below running west
proc tile_row {tiles x_min x_max y0 y1} {
  global region_density channel spine_x spine_width site_width
  set needed {}
  set total [expr {([llength $tiles] - 1) * $channel}]
  foreach k $tiles {
    set width [expr {[area_of tile$k] / ($region_density * ($y1 - $y0))}]
    lappend needed $width
    set total [expr {$total + $width}]
  }
  set free [expr {$x_max - $x_min}]
  set scale [expr {min(1.0, ($free - ([llength $tiles] - 1) * $channel) / ($total - ([llength $tiles] - 1) * $channel))}]
  set total [expr {min($total, $free)}]
  set x [snap [expr {$spine_x + ($spine_width - $total) / 2}] $site_width]
  set x [expr {min(max($x, $x_min), $x_max - $total)}]
  foreach k $tiles width $needed {
    set width [snap [expr {$width * $scale}] $site_width]
    make_region tile$k [list [list $x $y0 [expr {$x + $width}] $y1]]
    puts [format "region tile$k density %.2f" [expr {[area_of tile$k] / ($width * ($y1 - $y0))}]]
    set x [expr {$x + $width + $channel}]
  }
}
tile_row {0 1 2 3} [expr {$core_x0 + $channel}] [expr {$east_x0 - $channel}] $upper_band_y0 $upper_band_y1
tile_row {7 6 5 4} [expr {$core_x0 + $fifo_width + $channel}] [expr {$east_x0 - $channel}] $lower_band_y0 $lower_band_y1

make_region out_stage [list [list $out_x0 $out_y0 $core_x1 $out_y1]]
make_region nlms [list \
  [list $east_x0 $east_y0 $core_x1 [expr {min($out_y0 - $channel, $lower_band_y1)}]] \
  [list $east_x0 [expr {max($out_y1 + $channel, $upper_band_y0)}] $core_x1 $east_y1]]
make_region regs [list [list $regs_x0 $regs_y0 $core_x1 $core_y1]]
make_region smp_fifo [list [list $core_x0 $lower_band_y0 [expr {$core_x0 + $fifo_width}] $lower_band_y1]]

# power grid
source $flow_dir/pdn.tcl

write_db $::env(RESULTS)/1_floorplan.odb
write_def $::env(RESULTS)/1_floorplan.def
