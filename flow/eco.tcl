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
remove_fillers
global_route -start_incremental
# Sign-off extracts at the slow corner with maximum RC, about a tenth over these
# wires, so the round repairs slew and load first and keeps 0.25 ns of setup margin.
repair_design
repair_timing -setup -setup_margin 0.25
repair_timing -hold -hold_margin 0.03
detailed_placement
global_route -end_incremental
repair_antennas sg13g2_antennanp -ratio_margin 20
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
detailed_route -output_drc $reports/4_eco_drc.rpt -verbose 1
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
