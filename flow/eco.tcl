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

# Sign-off extracts with the kit's per-cut via resistances and times the slow corner at 1.12 and
# the fast one at 0.88 times the extracted capacitance. This stage times the routed wires the same
# way, so that the setup margin below is kept for what repair changes, not for a model difference.
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
set spef_dir $::env(RESULTS)/eco_spef
file mkdir $spef_dir

proc read_signoff_parasitics {} {
  global platform_dir spef_dir
  extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
  write_spef $spef_dir/nominal.spef
  foreach {scenes scale} {{slow} 1.12 {fast shift_fast} 0.88} {
    set in [open $spef_dir/nominal.spef]
    set file $spef_dir/[lindex $scenes 0].spef
    set out [open $file w]
    set scaled 0
    while {!$scaled && [gets $in line] >= 0} {
      if {$line eq "*C_UNIT 1 PF"} {
        set line "*C_UNIT $scale PF"
        set scaled 1
      }
      puts $out $line
    }
    if {!$scaled} {
      error "ECO: no '*C_UNIT 1 PF' line in $spef_dir/nominal.spef"
    }
    fcopy $in $out
    close $in
    close $out
    foreach scene $scenes {
      read_spef -corner $scene $file
    }
  }
}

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
read_signoff_parasitics
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# repair on the routed database
# The placer's legalization is incremental, so only new and resized cells move, and the
# incremental route redoes only the nets that they touch.
# The rounds keep a fifth of each slew limit and 15% of each load limit in hand, and 0.15 ns of
# setup margin for the wires that the incremental route gives the repaired nets.
# func holds scan_en at 0 by case analysis, and repair passes over a constant net, but sign-off
# checks the slew of the scan enable tree in both modes. The tree is repaired with the case lifted.
proc eco_round {round timing} {
  global reports
  remove_fillers
  global_route -start_incremental
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin 20 -cap_margin 15
  set_case_analysis 0 [get_ports scan_en]
  if {$timing} {
    repair_timing -setup -setup_margin 0.15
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
read_signoff_parasitics
eco_round 2 0

# Nets routed anew. The router left a patch of 5 nm on spare_10_4_low_0, where the sign-off
# extraction splits the net and reads it as partly unextracted, although the metal is
# connected (the sign-off routing check passes on it). Its new route extracts whole. A listed
# net that is missing stops the stage.
set reroute_nets {spare_10_4_low_0}

remove_fillers
global_route -start_incremental

# A macro's read data leaves it about 5.5 ns after the clock at the slow corner, so a repair
# buffer between a macro output and its register gets a strong cell.
set macro_output_buffers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set buffer [$load getInst]
      if {[$load isInputSignal] && [regexp {^sg13g2_buf_[12]$} [[$buffer getMaster] getName]]} {
        lappend macro_output_buffers [$buffer getName]
      }
    }
  }
}
puts "macro output buffers made stronger: [llength $macro_output_buffers]"

foreach name $macro_output_buffers {
  replace_cell $name sg13g2_buf_4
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

read_signoff_parasitics
set timing $reports/4_eco_timing.rpt
report_worst_slack -max -digits 3 > $timing
report_worst_slack -min -digits 3 >> $timing
report_tns -digits 3 >> $timing
report_checks -path_delay max -group_path_count 3 -digits 3 >> $timing
report_checks -path_delay min -group_path_count 3 -digits 3 >> $timing
