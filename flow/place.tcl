set design_db $::env(RESULTS)/1_floorplan.odb
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/scan_stitch.tcl

set block [ord::get_db_block]
set reports $::env(REPORTS)
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# first placement inside the module regions, which also gives the scan order
set place_density 0.70
global_placement -density $place_density
stitch_scan_chains location

# The placer keeps cells of no group out of every region, and repair and clock buffers join
# no group, so the groups are dissolved once the regions have shaped the first placement.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}

# timing-driven placement from there
global_placement -timing_driven -skip_initial_place -density $place_density

# a buffer on every port, so that the port's load and drive are its own
buffer_ports

# electrical repair, scan_en gets its buffer tree here
estimate_parasitics -placement
repair_design

detailed_placement

# A few endpoints are left behind long nets that the placement made. Setup repair here
# buffers and sizes them, so that the tree step starts from the placement's own timing.
repair_timing -setup -setup_margin 0.05
detailed_placement
check_placement -verbose

write_db $::env(RESULTS)/2_place.odb
write_def $::env(RESULTS)/2_place.def

# slow corner timing, ideal clocks
estimate_parasitics -placement
set timing $reports/2_place_timing.rpt
report_worst_slack -max > $timing
report_wns -digits 3 >> $timing
report_tns -digits 3 >> $timing
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
report_design_area > $reports/2_place_area.rpt

# density per region and bin overflow against the placement density
proc box_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set w [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set h [expr {min($ay1, $by1) - max($ay0, $by0)}]
  return [expr {$w > 0 && $h > 0 ? double($w) * $h : 0.0}]
}

set bin [ord::microns_to_dbu 50.0]
set core [$block getCoreArea]
set columns [expr {([$core xMax] - [$core xMin] + $bin - 1) / $bin}]
set bin_rows [expr {([$core yMax] - [$core yMin] + $bin - 1) / $bin}]
set free [dict create]
set used [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set c0 [expr {([$box xMin] - [$core xMin]) / $bin}]
  set c1 [expr {([$box xMax] - 1 - [$core xMin]) / $bin}]
  set r [expr {([$box yMin] - [$core yMin]) / $bin}]
  for {set c $c0} {$c <= $c1} {incr c} {
    set x0 [expr {[$core xMin] + $c * $bin}]
    dict incr free "$c $r" [expr {(min([$box xMax], $x0 + $bin) - max([$box xMin], $x0)) * [$box dy]}]
  }
}
set total 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set c [expr {(([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / $bin}]
  set r [expr {(([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $bin}]
  set area [expr {double([$box dx]) * [$box dy]}]
  dict incr used "$c $r" [expr {wide($area)}]
  set total [expr {$total + $area}]
}
set overflow 0.0
dict for {key area} $used {
  set room [expr {[dict exists $free $key] ? [dict get $free $key] : 0}]
  set overflow [expr {$overflow + max(0.0, $area - $place_density * $room)}]
}

set density_report [open $reports/2_place_density.rpt w]
puts $density_report [format "bin overflow at density %.2f: %.4f (50 um bins, share of cell area over the target)" \
  $place_density [expr {$overflow / $total}]]
puts $density_report [format "%-10s %8s %12s %12s %8s" region cells "cells um2" "rows um2" density]
set scale [expr {double([ord::microns_to_dbu 1.0]) ** 2}]
foreach region [$block getRegions] {
  set boxes [lmap box [$region getBoundaries] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
  set cells 0
  set area 0.0
  set room 0.0
  foreach box $boxes {
    foreach inst [$block getInsts] {
      set instbox [$inst getBBox]
      set overlap [box_overlap $box [list [$instbox xMin] [$instbox yMin] [$instbox xMax] [$instbox yMax]]]
      if {$overlap > 0 && ![[$inst getMaster] isBlock]} {
        incr cells
        set area [expr {$area + $overlap}]
      }
    }
    foreach row [$block getRows] {
      set rowbox [$row getBBox]
      set room [expr {$room + [box_overlap $box [list [$rowbox xMin] [$rowbox yMin] [$rowbox xMax] [$rowbox yMax]]]}]
    }
  }
  puts $density_report [format "%-10s %8d %12.0f %12.0f %8.3f" [$region getName] $cells \
    [expr {$area / $scale}] [expr {$room / $scale}] [expr {$room > 0 ? $area / $room : 0}]]
}
close $density_report

# pictures from the DEF in the open GUI
set picture_script [file dirname [info script]]/picture.tcl
if {[catch {exec env QT_QPA_PLATFORM=offscreen DEF=$::env(RESULTS)/2_place.def REPORTS=$reports \
    openroad -no_init -exit $picture_script >& $reports/2_place_picture.log} message]} {
  error "placement pictures failed: $message"
}
