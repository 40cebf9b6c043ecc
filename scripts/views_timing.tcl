# fresh timing session on the hand-off views: cell and macro Liberty, the netlist, one corner's
# parasitics and one mode's constraints
source [file join [file dirname [file dirname [file normalize [info script]]]] flow views_corners.tcl]
set views $::env(VIEWS)
set corner $::env(CORNER)
set mode $::env(MODE)

foreach library [dict get $views_corners $corner] {
  read_liberty $library
}
read_verilog $views/linsang_ceq.v
link_design linsang_ceq
read_sdc $views/linsang_ceq_$mode.sdc
read_spef $views/linsang_ceq_$corner.spef

# sign-off also times recovery, removal and clock gating checks
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

report_parasitic_annotation -report_unannotated
report_worst_slack -max -digits 6
report_worst_slack -min -digits 6
report_checks -path_delay max -digits 4
report_checks -path_delay min -digits 4
