# the cell views that sign-off times with: the platform's standard-cell Liberty and the kit's SRAM Liberty
set views_corners {}
foreach {cell_corner sram_corner} {slow_1p08V_125C slow_1p08V_125C typ_1p20V_25C typ_1p20V_25C fast_1p32V_m40C fast_1p32V_m55C} {
  set libraries [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner.lib]
  foreach master {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
    lappend libraries $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${master}_$sram_corner.lib
  }
  dict set views_corners $cell_corner $libraries
}
