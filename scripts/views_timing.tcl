# fresh timing session on the hand-off views: cell and macro Liberty, the netlist, one corner's
# parasitics and one mode's constraints
source [file join [file dirname [file dirname [file normalize [info script]]]] flow views_corners.tcl]
set views $::env(VIEWS)
set corner $::env(CORNER)
set mode $::env(MODE)

foreach library [dict get $views_corners $corner] {
  read_liberty $library
}
# parasitic annotation of the drivers that have a net; the spare cells' outputs are left open,
# carry no net and so no parasitics
proc annotation_counts {file} {
  report_parasitic_annotation -report_unannotated > $file
  set handle [open $file]
  set lines [split [read $handle] "\n"]
  close $handle
  set counts {}
  set open_outputs 0
  set section -1
  foreach line $lines {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> total]} {
      lappend counts $total
      incr section
      continue
    }
    set pin [string trim $line]
    if {$pin eq "" || $section < 0} {
      continue
    }
    # a spare output with no net, or on a tie net whose every load the change took, drives nothing
    if {[string match spare_* $pin] && ([catch {get_full_name [get_nets -quiet -of_objects [get_pins $pin]]} net]
        || [llength [get_pins -quiet -of_objects [get_nets $net] -filter "direction==input"]] == 0)} {
      lset counts $section [expr {[lindex $counts $section] - 1}]
      incr open_outputs
    }
  }
  if {[llength $counts] != 2} {
    error "cannot read the parasitic annotation report $file"
  }
  return [concat $counts $open_outputs]
}

read_verilog $views/linsang_ceq.v
link_design linsang_ceq
read_sdc $views/linsang_ceq_$mode.sdc
read_spef $views/linsang_ceq_$corner.spef

# sign-off also times recovery, removal and clock gating checks
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

lassign [annotation_counts [file join $::env(WORK) annotation_${mode}_${corner}.txt]] bare partial open_outputs
puts "Found $bare unannotated drivers."
puts "Found $partial partially unannotated drivers."
puts "open outputs without a net: $open_outputs"
report_worst_slack -max -digits 6
report_worst_slack -min -digits 6
report_checks -path_delay max -digits 4
report_checks -path_delay min -digits 4
