set design_db $::env(RESULTS)/3_cts.odb
set ::clock_tree_built 1
source [file dirname [info script]]/setup.tcl
set block [ord::get_db_block]
set reports $::env(REPORTS)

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

set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

# macro pin diodes
# The macros' abstracts carry no antenna figures, so the router cannot protect the gates on
# either side of their edge. Each macro input and each gate that a macro drives gets a diode
# beside it.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_count 0
proc add_diode {iterm} {
  global block diode_master diode_count
  lassign [$iterm getAvgXY] found x y
  set diode [odb::dbInst_create $block $diode_master macro_diode_[incr diode_count]]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect [$iterm getNet]
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      add_diode $iterm
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          add_diode $load
        }
      }
    }
  }
}
puts "macro diodes: $diode_count"
global_connect
detailed_placement

# extra hold margin at the macros, as in the clock tree step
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

# global route
# Metal2 and Metal3 carry most pin access, so they are held back more than the upper layers.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -congestion_report_file $reports/4_route_congestion.rpt -verbose

# repair on global routes
global_route -start_incremental
estimate_parasitics -global_routing
report_wns -digits 3
report_tns -digits 3
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.03
repair_timing -hold -hold_margin 0.03
detailed_placement
global_route -end_incremental -congestion_report_file $reports/4_route_congestion_repaired.rpt

repair_antennas sg13g2_antennanp -ratio_margin 20
check_placement -verbose

# fill before detailed routing, no decaps
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

detailed_route -output_drc $reports/4_route_drc.rpt -verbose 1
check_antennas -report_file $reports/4_route_antenna.rpt

write_db $::env(RESULTS)/4_route.odb
write_def $::env(RESULTS)/4_route.def

# extracted timing
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules -for_timing
set timing $reports/4_route_timing.rpt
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
report_design_area > $reports/4_route_area.rpt
