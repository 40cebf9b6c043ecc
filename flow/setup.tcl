set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2

# the platform's technology and cell views, which sign-off reads too
set platform_lef $platform_dir/lef
set stdcell_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters {
  RM_IHPSG13_1P_256x48_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
}

set_thread_count $::env(THREADS)

# libraries
read_lef $platform_lef/sg13g2_tech.lef
read_lef $platform_lef/sg13g2_stdcell.lef
foreach master $sram_masters {
  read_lef $sram_dir/lef/$master.lef
}

read_liberty $stdcell_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master $sram_masters {
  read_liberty $sram_dir/lib/${master}_slow_1p08V_125C.lib
}

# design
if {[info exists design_db]} {
  read_db $design_db
} else {
  read_verilog $::env(NETLIST)
  link_design linsang_ceq
}
read_sdc $::env(SDC)

# wire parasitics
source $platform_dir/setRC.tcl

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
