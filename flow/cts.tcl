set design_db $::env(RESULTS)/2_place.odb
source [file dirname [info script]]/setup.tcl
set flow_dir [file dirname [info script]]
set reports $::env(REPORTS)
# Clock wires go on Metal4 and Metal5, whose resistance is a third to a quarter of Metal2's, so
# routed insertion stays near the estimate that the skew schedule is padded to.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

# clock structure
source $flow_dir/clock_tree.tcl
detailed_placement

# port budgets from the built tree, func and shift constraints
# The first named mode takes over the default one and drops its constraints, so both files
# are read again here.
set shift_sdc [file join [file dirname $::env(SDC)] shift.sdc]
if {[info exists ::env(SHIFT_SDC)]} {
  set shift_sdc $::env(SHIFT_SDC)
}
set_mode func
read_sdc $::env(SDC)
read_sdc -mode shift $shift_sdc

# slow and fast corners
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

# timing repair
# The macros' inputs need 0.1 ns of hold margin at the fast corner, other ends 0.03 ns, so the
# macro clock pins carry the difference as extra hold uncertainty while hold is repaired.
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

estimate_parasitics -placement
report_wns -digits 3
report_tns -digits 3
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.03
detailed_placement

# spare cell groups
# They go in after the tree and its repair, so that the tree builder never meets their tied
# clock pins, and are fixed and dont_touch from here on.
source $flow_dir/spares.tcl
check_placement -verbose

write_db $::env(RESULTS)/3_cts.odb
write_def $::env(RESULTS)/3_cts.def

# reports
estimate_parasitics -placement
set timing $reports/3_cts_timing.rpt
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
report_design_area > $reports/3_cts_area.rpt
