set design_db $::env(RESULTS)/1_apply.odb
set ::clock_tree_built 1
set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl
source $flow_dir/eco_fill.tcl
set block [ord::get_db_block]
set reports $::env(REPORTS)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2

# func and shift constraints at the slow and fast corners
set shift_sdc [file join [file dirname $::env(SDC)] shift.sdc]
set_mode func
read_sdc $::env(SDC)
read_sdc -mode shift $shift_sdc

set lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set slow_libs [list $lib_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set fast_libs [list $lib_dir/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach master $sram_masters {
  lappend slow_libs $lib_dir/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
  lappend fast_libs $lib_dir/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
}
foreach lib $fast_libs {
  read_liberty $lib
}
define_scene slow -mode func -liberty $slow_libs
define_scene fast -mode func -liberty $fast_libs
define_scene shift_fast -mode shift -liberty $fast_libs
set_mode func

set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      lappend macro_clock_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
}
set_clock_uncertainty -hold 0.12 $macro_clock_pins

set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# scope of the repair
# Only the cells of the change and the nets that it touched may change: every other cell and
# net is dont_touch, and the 1.0 cells stay locked while new cells are legalized.
proc read_list {path} {
  set names [dict create]
  set channel [open $path]
  foreach line [split [read $channel] \n] {
    if {$line ne ""} {
      dict set names $line 1
    }
  }
  close $channel
  return $names
}
set new_cells [read_list $::env(RESULTS)/1_apply_cells.txt]
set touched_nets [read_list $::env(RESULTS)/1_apply_nets.txt]
set base_cells [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $new_cells [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
    dict set base_cells [$inst getName] 1
    $inst setDoNotTouch 1
  }
}
set held_nets 0
foreach net [$block getNets] {
  if {![dict exists $touched_nets [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
    $net setDoNotTouch 1
    incr held_nets
  }
}

# 1.0 nets that the ECO's route moved near a slew or load limit are freed too, so that a buffer
# can mend them; their drivers stay as they are. Sign-off's slow corner reads 1.12 times these
# wires' capacitance, so a pin within that factor of its limit counts.
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules -for_timing
report_check_types -max_slew -max_capacitance -max_count 500 -digits 4 > $reports/2_repair_limits_before.rpt
set limits_file [open $reports/2_repair_limits_before.rpt]
set freed 0
foreach line [split [read $limits_file] \n] {
  if {![regexp {^(\S+)/(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+ \((MET|VIOLATED)\)} $line -> instance pin limit value]} {
    continue
  }
  if {$value * 1.12 <= $limit} {
    continue
  }
  set inst [$block findInst $instance]
  if {$inst eq "NULL"} {
    continue
  }
  set net [[$inst findITerm $pin] getNet]
  if {$net ne "NULL" && [$net isDoNotTouch]} {
    $net setDoNotTouch 0
    dict set touched_nets [$net getName] 1
    puts "ECO repair: [$net getName] freed, $instance/$pin at $value of $limit"
    incr freed
    incr held_nets -1
  }
}
close $limits_file
puts "ECO repair: [dict size $new_cells] new cells and [dict size $touched_nets] touched nets free ($freed near a limit after the route), $held_nets nets held"

set timing $reports/2_repair_timing.rpt
puts "before repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -through [get_nets -quiet *clip*] -digits 3 -format end > $reports/2_repair_before.rpt

# settings of the repair that only the tool layer knows
if {[info exists ::env(REPAIR_HOOK)]} {
  source $::env(REPAIR_HOOK)
}

# Sign-off times the slow corner with maximum RC, 1.12 times the capacitance of these wires,
# so the rounds keep at least a fifth of each slew limit and 15% of each load limit in hand.
# The first repair_design keeps half of each load limit in hand: the counts' enable and carry
# nets cross their windows, and timing repair did not buffer them.
global_route -start_incremental
save_fillers
lock_cells $base_cells
repair_design -slew_margin 40 -cap_margin 50
repair_timing -setup -setup_margin 0.40
repair_timing -hold -hold_margin 0.08
repair_design -slew_margin 20 -cap_margin 15
detailed_placement -use_diamond_legalizer
global_route -end_incremental -congestion_report_file $reports/2_repair_congestion.rpt
repair_antennas sg13g2_antennanp -ratio_margin 20

set fill_report [open $reports/2_repair_fill.rpt w]
set fill_removed [restore_fillers $base_cells $fill_report]
close $fill_report
filler_placement -prefix ECO_REPAIR_FILLER_ $fill_masters
global_connect
unlock_cells
check_placement -verbose

detailed_route -output_drc $reports/2_repair_drc_1.rpt -verbose 1

# The first round's new cells were repaired on global routes; a second round repairs setup and
# hold again on their extracted wires. The count paths lost about 0.4 ns from the repair's
# estimate to the routed wires, so this round aims 0.6 ns further.
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules -for_timing
global_route -start_incremental
save_fillers
lock_cells $base_cells
repair_timing -setup -setup_margin 0.60
repair_timing -hold -hold_margin 0.08
repair_design -slew_margin 20 -cap_margin 15
detailed_placement -use_diamond_legalizer
global_route -end_incremental
repair_antennas sg13g2_antennanp -ratio_margin 20
set fill_report [open $reports/2_repair_fill.rpt a]
incr fill_removed [restore_fillers $base_cells $fill_report]
close $fill_report
filler_placement -prefix ECO_REPAIR2_FILLER_ $fill_masters
global_connect
unlock_cells
check_placement -verbose
detailed_route -output_drc $reports/2_repair_drc.rpt -verbose 1
check_antennas -report_file $reports/2_repair_antenna.rpt

# repair cells
set changes [open $reports/2_repair_changes.rpt w]
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $base_cells [$inst getName]] && ![dict exists $new_cells [$inst getName]] \
      && [[$inst getMaster] getType] ne "CORE_SPACER"} {
    puts $changes "added  [$inst getName]  [[$inst getMaster] getName]"
    incr added
  }
}
puts $changes "repair cells added $added, fill cells removed $fill_removed"
close $changes
puts "ECO repair: $added cells added, $fill_removed fill cells removed"

foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
write_db $::env(RESULTS)/2_repair.odb
write_def $::env(RESULTS)/2_repair.def

set drc_file [open $reports/2_repair_drc.rpt]
set violations [regexp -all {violation type} [read $drc_file]]
close $drc_file
if {$violations > 0} {
  error "ECO repair: the route left $violations violations, see $reports/2_repair_drc.rpt"
}

extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules -for_timing
report_clock_latency -digits 3 > $timing
foreach scene {slow fast shift_fast} {
  report_checks -path_delay max -scenes $scene -group_path_count 1 -format end -digits 3 >> $timing
  report_checks -path_delay min -scenes $scene -group_path_count 1 -format end -digits 3 >> $timing
}
report_worst_slack -max -digits 3 >> $timing
report_worst_slack -min -digits 3 >> $timing
report_tns -digits 3 >> $timing
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $timing
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
