set design_db $::env(RESULTS)/4_route.odb
if {[info exists ::env(ROUTED_DB)]} {
  set design_db $::env(ROUTED_DB)
}
set ::clock_tree_built 1
source [file dirname [info script]]/setup.tcl
set flow_dir [file dirname [info script]]
set block [ord::get_db_block]
set reports $::env(REPORTS)

# checks on the routed database
check_placement -verbose
set antenna_count [check_antennas -report_file $reports/6_final_antenna.rpt]
detailed_route -check_only -output_drc $reports/6_final_drc.rpt
puts "final checks: $antenna_count antenna violations"

write_db $::env(RESULTS)/5_final.odb
write_def $::env(RESULTS)/6_final.def
write_verilog $::env(RESULTS)/6_final.v

# gds from the kit's cell and macro layouts
set kit $::env(PDK_ROOT)/ihp-sg13g2
set cell_lefs [list $platform_lef/sg13g2_tech.lef $platform_lef/sg13g2_stdcell.lef]
set cell_gds [list $stdcell_dir/gds/sg13g2_stdcell.gds]
foreach master $sram_masters {
  lappend cell_lefs $sram_dir/lef/$master.lef
  lappend cell_gds $sram_dir/gds/$master.gds
}
set python python3
if {[info exists ::env(PYTHON_EXE)]} {
  set python $::env(PYTHON_EXE)
}
exec $python $flow_dir/gds.py --def $::env(RESULTS)/6_final.def --map $kit/libs.tech/klayout/tech/sg13g2.map \
  --lef {*}$cell_lefs --gds {*}$cell_gds --top linsang_ceq --out $::env(RESULTS)/6_final.gds \
  >& $reports/6_final_gds.log

# slow corner timing on extracted wires
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules -for_timing
set timing $reports/6_final_timing.rpt
report_clock_latency -digits 3 > $timing
report_worst_slack -max -digits 3 >> $timing
report_worst_slack -min -digits 3 >> $timing
report_tns -digits 3 >> $timing
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $timing
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
report_design_area > $reports/6_final_area.rpt

# pictures from the DEF in the open GUI
if {[catch {exec env QT_QPA_PLATFORM=offscreen DEF=$::env(RESULTS)/6_final.def REPORTS=$reports \
    openroad -no_init -exit $flow_dir/picture.tcl >& $reports/6_final_picture.log} message]} {
  error "final pictures failed: $message"
}
