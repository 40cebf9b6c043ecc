set views $::env(VIEWS)
set kit $::env(PDK_ROOT)/ihp-sg13g2
set platform_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef

read_lef $platform_lef/sg13g2_tech.lef
read_lef $platform_lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_lef $kit/libs.ref/sg13g2_sram/lef/$master.lef
}
read_def $::env(RESULTS)/6_final.def

# The technology LEF gives only the contact's resistance. The vias take the kit's per-cut values,
# as sign-off's extraction does, so that the views carry the wires that the block was signed off with.
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set nominal $views/work/nominal.spef
write_spef $nominal

# corners
# Sign-off scales the nominal capacitance by 1.12 at the slow corner and 0.88 at the fast one, with
# resistance unchanged, so each corner's file differs from the nominal one in its C_UNIT line only.
foreach {corner scale} {slow_1p08V_125C 1.12 typ_1p20V_25C 1 fast_1p32V_m40C 0.88} {
  set in [open $nominal]
  set out [open $views/linsang_ceq_$corner.spef w]
  set scaled 0
  while {!$scaled && [gets $in line] >= 0} {
    if {$line eq "*C_UNIT 1 PF"} {
      set line "*C_UNIT $scale PF"
      set scaled 1
    }
    puts $out $line
  }
  if {!$scaled} {
    error "views: no '*C_UNIT 1 PF' line in $nominal"
  }
  fcopy $in $out
  close $in
  close $out
}
