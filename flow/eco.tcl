set design_db $::env(RESULTS)/4_route.odb
set ::clock_tree_built 1
source [file dirname [info script]]/setup.tcl
set block [ord::get_db_block]
set reports $::env(REPORTS)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2

# func and shift constraints at the slow and fast corners
set shift_sdc [file join [file dirname $::env(SDC)] shift.sdc]
if {[info exists ::env(SHIFT_SDC)]} {
  set shift_sdc $::env(SHIFT_SDC)
}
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

# timing on the routed wires
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules -for_timing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# repair on the routed database
# The placer's legalization is incremental, so only new and resized cells move, and the
# incremental route redoes only the nets that they touch.
# Sign-off times the slow corner with maximum RC, 1.12 times the capacitance of these wires,
# and read the last layout's worst path 0.3 ns later than this session did. The rounds keep a
# fifth of each slew limit and 15% of each load limit in hand, and 0.40 ns of setup margin.
proc eco_round {round timing} {
  global reports
  remove_fillers
  global_route -start_incremental
  repair_design -slew_margin 20 -cap_margin 15
  if {$timing} {
    repair_timing -setup -setup_margin 0.40
    repair_timing -hold -hold_margin 0.03
    # timing repair can leave a new buffer over its load limit
    repair_design -slew_margin 20 -cap_margin 15
  }
  detailed_placement
  global_route -end_incremental
  repair_antennas sg13g2_antennanp -ratio_margin 20
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route -output_drc $reports/4_eco_drc_$round.rpt -verbose 1
}

eco_round 1 1

# The first round's new nets were repaired on estimates; a second round repairs slew and load
# on their extracted wires.
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules -for_timing
eco_round 2 0

# Nets routed anew. The router left a patch of 5 nm on spare_10_4_low_0, where the sign-off
# extraction splits the net and reads it as partly unextracted, although the metal is
# connected (the sign-off routing check passes on it). Its new route extracts whole. A listed
# net that is missing stops the stage.
set reroute_nets {spare_10_4_low_0}

# Drivers of the scan enable tree that sign-off reads over the slew limit at the slow corner.
# The repair does not see that tree's slow slew, since func holds scan_en by case analysis and
# shift is repaired at the fast corner only, so each listed buffer is given a stronger cell.
# A listed instance that is missing stops the stage.
set upsize_cells {rebuffer6571 sg13g2_buf_4}

remove_fillers
global_route -start_incremental
foreach {name master} $upsize_cells {
  if {[$block findInst $name] eq "NULL"} {
    error "ECO upsize: instance $name not found"
  }
  replace_cell $name $master
}
detailed_placement
foreach name $reroute_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "ECO reroute: net $name not found"
  }
  odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
detailed_route -output_drc $reports/4_eco_drc_3.rpt -verbose 1
file copy -force $reports/4_eco_drc_3.rpt $reports/4_eco_drc.rpt
check_antennas -report_file $reports/4_eco_antenna.rpt

write_db $::env(RESULTS)/4_eco.odb
write_def $::env(RESULTS)/4_eco.def

extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules -for_timing
set timing $reports/4_eco_timing.rpt
report_worst_slack -max -digits 3 > $timing
report_worst_slack -min -digits 3 >> $timing
report_tns -digits 3 >> $timing
report_checks -path_delay max -group_path_count 3 -digits 3 >> $timing
report_checks -path_delay min -group_path_count 3 -digits 3 >> $timing
