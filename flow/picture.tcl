set stdcell_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_lef $sram_dir/lef/$master.lef
}
read_def $::env(DEF)

set stage [file rootname [file tail $::env(DEF)]]
set resolution 2.0

save_image -resolution $resolution -display_option {{Nets/Signal} false} $::env(REPORTS)/$stage.png

gui::set_heatmap Placement ShowLegend 1
save_image -resolution $resolution -display_option {{Nets/Signal} false} -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} -display_option {{Heat Maps/Placement Density} true} \
  $::env(REPORTS)/${stage}_density.png

gui::set_heatmap RUDY ShowLegend 1
save_image -resolution $resolution -display_option {{Nets/Signal} false} -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} \
  $::env(REPORTS)/${stage}_congestion.png
