# port timing of one mode and corner, either flat (netlist and parasitics) or through the timing model
source [file join [file dirname [file dirname [file normalize [info script]]]] flow views_corners.tcl]
set views $::env(VIEWS)
set corner $::env(CORNER)

if {$::env(SIDE) eq "flat"} {
  foreach library [dict get $views_corners $corner] {
    read_liberty $library
  }
  read_verilog $views/linsang_ceq.v
  link_design linsang_ceq
  read_sdc $::env(CHECK_SDC)
  read_spef $views/linsang_ceq_$corner.spef
} else {
  read_liberty $views/linsang_ceq_$::env(MODE)_$corner.lib
  read_verilog $::env(WRAPPER)
  link_design linsang_ceq_wrapper
  read_sdc $::env(CHECK_SDC)
}

proc figure {text pattern} {
  if {[regexp $pattern $text -> value]} {
    return $value
  }
  return none
}

# worst slack from each input, and the latest and earliest arrival at each output
set ports [open $::env(PORTS)]
foreach {direction port} [read $ports] {
  foreach side {max min} {
    if {$direction eq "in"} {
      set text [sta::redirect_string_begin]
      report_checks -from [get_ports $port] -path_delay $side -digits 4
      set text [sta::redirect_string_end]
      puts "PORT in $port $side [figure $text {(-?[0-9.]+)\s+slack \(}]"
    } else {
      sta::redirect_string_begin
      report_checks -to [get_ports $port] -path_delay $side -digits 4
      set text [sta::redirect_string_end]
      puts "PORT out $port $side [figure $text {(-?[0-9.]+)\s+data arrival time}]"
    }
  }
}
close $ports
