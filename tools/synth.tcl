set top $::env(TOP)
set results $::env(RESULTS)
set reports $::env(REPORTS)
set stdcell_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set_thread_count $::env(THREADS)

# libraries, slow corner
# the standard cells come first, since the first library sets the units
read_liberty $stdcell_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master $::env(MACROS) {
  read_liberty $sram_dir/lib/${master}_slow_1p08V_125C.lib
}
read_lef -tech $stdcell_dir/lef/sg13g2_tech.lef
read_lef -library $stdcell_dir/lef/sg13g2_stdcell.lef

# cells left to later steps
# scan registers are swapped in after the floorplan, delay cells belong to hold repair,
# and the only clock gates are those that the RTL instantiates
set_dont_use {sg13g2_sdf* sg13g2_dlygate* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# register policy
# registers keep their names and stay even when constant or equal from reset on, so that the netlist
# can be compared register by register with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs $::env(RESETS)

# hierarchy
# the units that the top instantiates once are built in place, so that their cells carry the unit's
# path for the floorplan's regions. repeated modules (tiles, slices, rings, banks) are flattened,
# because a kept repeated module is built once for all its places with a guessed share of the period
# at its ports. their registers still carry the full path.
set units {
  ceq_clk_rst ceq_smp_fifo ceq_ring_ctrl ceq_frame_ctrl ceq_filter_array ceq_tap_corr
  ceq_code_buf ceq_out_stage ceq_nlms ceq_regs
}
# each file holds one module of its own name, so the units in the design follow from the top's file down
set sources [dict create]
foreach source $::env(RTL_FILES) {
  set channel [open $source]
  dict set sources [file rootname [file tail $source]] [read $channel]
  close $channel
}
set present [list $top]
for {set index 0} {$index < [llength $present]} {incr index} {
  set text [dict get $sources [lindex $present $index]]
  foreach module [dict keys $sources] {
    if {$module ni $present && [regexp -line "^\\s*$module\\s" $text]} {
      lappend present $module
    }
  }
}
foreach unit $units {
  if {$unit in $present} {
    set_keep_hierarchy -in_place $unit
  }
}

# design
read_rtl -top $top {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC)

synthesize

# netlist
write_netlist -flat -paths $results/$top.v

# reports
report_results > $reports/results.rpt
report_checks -path_count 20 -format full > $reports/timing.rpt
report_checks -path_count 200 -format end > $reports/endpoints.rpt
report_estimate -path_count 4 > $reports/estimate.rpt
report_cell_usage -flat > $reports/cells.rpt
report_memories > $reports/memories.rpt

# cells, registers and area by instance
# rows for each instance under the top, and for each large copy of a generate loop below it
# (tiles, correlator slices, snapshot lanes), which the floorplan may give a region of its own
proc instance_paths {cell} {
  set parts [lrange [split [string map {/ .} [get_full_name $cell]] .] 0 end-1]
  if {![llength $parts]} {
    return [list "(top)"]
  }
  set paths [list [lindex $parts 0]]
  for {set level 1} {$level < [llength $parts]} {incr level} {
    if {[string match {g_*\[*\]} [lindex $parts $level]]} {
      lappend paths [join [lrange $parts 0 $level] .]
    }
  }
  return $paths
}

proc add_figures {name figures_of_cell} {
  upvar figures figures
  if {![dict exists $figures $name]} {
    dict set figures $name {0 0 0 0.0 0.0}
  }
  dict set figures $name [lmap old [dict get $figures $name] new $figures_of_cell {expr {$old + $new}}]
}

set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}

# cells, registers, macros, standard-cell area, macro area
set figures [dict create]
foreach cell [get_cells *] {
  set area [get_property $cell area]
  if {[get_property $cell is_macro]} {
    set figures_of_cell [list 1 0 1 0.0 $area]
  } else {
    set figures_of_cell [list 1 [dict exists $registers [get_full_name $cell]] 0 $area 0.0]
  }
  foreach path [concat [instance_paths $cell] total] {
    add_figures $path $figures_of_cell
  }
}

set file [open $reports/modules.rpt w]
puts $file [format "%-40s %9s %9s %6s %14s %14s" instance cells registers macros cell_area_um2 macro_area_um2]
set least_registers 256
foreach name [concat [lsort -dictionary [dict keys [dict remove $figures total]]] total] {
  lassign [dict get $figures $name] cells register_count macros cell_area macro_area
  if {[string first . $name] < 0 || $register_count >= $least_registers} {
    puts $file [format "%-40s %9d %9d %6d %14.1f %14.1f" $name $cells $register_count $macros $cell_area $macro_area]
  }
}
close $file
