# Insertion is the clock arrival at a sink at the slow corner on extracted wires, midway between
# the early and late arrival, as the port budgets count it.

set flow_dir [file join [file dirname [file dirname [file normalize [info script]]]] flow]
set limit_latest 3.0
set port_window {2.50 3.00}
set base_plan 2.45
set base_window {2.15 2.75}
set skew_limit 0.6
set offset_tolerance 0.15
set group_plan {
  macro      {-0.70 0.10 "macro clock pins"}
  correlator {0.25 0.15 "correlator accumulators"}
  cmac       {0.25 0.15 "cmac accumulators"}
}
set smp_plan 2.7
set hold_area_limit 2.0

set rows {}
set failures 0

proc row {check planned achieved pass} {
  global rows failures
  if {!$pass} {
    incr failures
  }
  lappend rows [list $check $planned $achieved [expr {$pass ? "pass" : "FAIL"}]]
}

proc print_table {} {
  global rows
  puts [format "%-34s %-20s %-42s %s" check planned achieved result]
  foreach line $rows {
    puts [format "%-34s %-20s %-42s %s" {*}$line]
  }
}

proc is_macro {inst} {
  return [[$inst getMaster] isBlock]
}

proc is_clock_gate {inst} {
  return [string match *lgcp* [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
  return [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]
}

proc sinks_below {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_repeater $inst] || [is_clock_gate $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        set pin "[$inst getName]/[[$iterm getMTerm] getName]"
        if {[is_macro $inst] || [get_property [get_pins $pin] is_register_clock]} {
          lappend sinks $pin
        }
      }
    }
  }
  return $sinks
}

proc clock_port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  return [$bterm getNet]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "[$inst getName] drives no net"
}

proc insertion {pin} {
  set pin [get_pins $pin]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early] || $late > 1e10} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return [expr {($late + $early) / 2}]
}

proc stats {pins} {
  if {![llength $pins]} {
    error "empty group"
  }
  set values [lmap pin $pins {insertion $pin}]
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list $mean [lindex $sorted 0] [lindex $sorted end]]
}

proc clock_name {path_end side} {
  set clock [get_property $path_end ${side}_clock]
  if {$clock eq ""} {
    return ""
  }
  return [sta::get_name $clock]
}

proc measure {} {
  global limit_latest port_window base_plan base_window skew_limit offset_tolerance group_plan smp_plan hold_area_limit
  set block [ord::get_db_block]

  # groups by query
  set core_net [clock_port_net clk_core]
  set core_sinks [sinks_below $core_net]
  set members [dict create macro {} correlator {} cmac {}]
  foreach pin $core_sinks {
    if {[is_macro [$block findInst [file dirname $pin]]]} {
      dict lappend members macro $pin
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![is_clock_gate $inst] || ![string match *.u_acc_gate.* $name]} {
      continue
    }
    set group [expr {[string match *slice* $name] ? "correlator" : [string match *cmac* $name] ? "cmac" : ""}]
    if {$group ne ""} {
      dict lappend members $group {*}[sinks_below [output_net $inst]]
    }
  }
  set scheduled [dict create]
  dict for {group pins} $members {
    if {![llength $pins]} {
      error "no sinks found for the $group group"
    }
    foreach pin $pins {
      dict set scheduled $pin $group
    }
  }
  set base_pins {}
  foreach pin $core_sinks {
    if {![dict exists $scheduled $pin]} {
      lappend base_pins $pin
    }
  }

  # every sink
  set latest 0.0
  set latest_pin ""
  foreach pin $core_sinks {
    set value [insertion $pin]
    if {$value > $latest} {
      set latest $value
      set latest_pin $pin
    }
  }
  row "clk_core sinks ([llength $core_sinks])" [format "<= %.2f" $limit_latest] \
    [format "latest %.3f at %s" $latest [string range [string map {\\ {}} $latest_pin] end-24 end]] \
    [expr {$latest <= $limit_latest}]

  # base registers
  lassign [stats $base_pins] base_mean base_min base_max
  row "base registers ([llength $base_pins])" [format "%.2f (%.2f to %.2f)" $base_plan {*}$base_window] \
    [format "mean %.3f, %.3f to %.3f" $base_mean $base_min $base_max] \
    [expr {$base_min >= [lindex $base_window 0] && $base_max <= [lindex $base_window 1]}]
  row "unscheduled skew" [format "<= %.2f" $skew_limit] [format "%.3f" [expr {$base_max - $base_min}]] \
    [expr {$base_max - $base_min <= $skew_limit}]

  # port registers
  set port_cells {}
  foreach path_end [find_timing_paths -from [all_inputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    if {[clock_name $path_end startpoint] eq "clk_core" && [clock_name $path_end endpoint] eq "clk_core"} {
      lappend port_cells [get_full_name [get_property [get_property $path_end endpoint] instance]]
    }
  }
  foreach path_end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    if {[clock_name $path_end startpoint] eq "clk_core" && [clock_name $path_end endpoint] eq "clk_core"} {
      lappend port_cells [get_full_name [get_property [get_property $path_end startpoint] instance]]
    }
  }
  set port_pins {}
  foreach cell [lsort -unique $port_cells] {
    if {[is_macro [$block findInst $cell]]} {
      continue
    }
    foreach pin [get_pins -of_objects [get_cells $cell]] {
      if {[get_property $pin is_register_clock]} {
        lappend port_pins $pin
      }
    }
  }
  if {![llength $port_pins]} {
    error "no port registers found on clk_core"
  }
  lassign [stats $port_pins] port_mean port_min port_max
  row "port registers ([llength $port_pins])" [format "%.2f to %.2f" {*}$port_window] \
    [format "mean %.3f, %.3f to %.3f" $port_mean $port_min $port_max] \
    [expr {$port_min >= [lindex $port_window 0] && $port_max <= [lindex $port_window 1]}]

  # scheduled groups against the base mean
  dict for {group plan} $group_plan {
    lassign $plan offset spread label
    lassign [stats [dict get $members $group]] mean low high
    set achieved [expr {$mean - $base_mean}]
    row "$label ([llength [dict get $members $group]])" [format "%+.2f" $offset] \
      [format "%+.3f (mean %.3f)" $achieved $mean] [expr {abs($achieved - $offset) <= $offset_tolerance}]
    row "$label spread" [format "+/-%.2f" $spread] [format "%+.3f %+.3f" [expr {$low - $mean}] [expr {$high - $mean}]] \
      [expr {$mean - $low <= $spread && $high - $mean <= $spread}]
  }

  # clk_smp
  set smp_pins [sinks_below [clock_port_net clk_smp]]
  lassign [stats $smp_pins] smp_mean smp_min smp_max
  row "clk_smp insertion ([llength $smp_pins])" [format "%.2f +/-%.2f" $smp_plan $offset_tolerance] \
    [format "mean %.3f" $smp_mean] [expr {abs($smp_mean - $smp_plan) <= $offset_tolerance}]
  row "clk_smp skew" [format "<= %.2f" $skew_limit] [format "%.3f" [expr {$smp_max - $smp_min}]] \
    [expr {$smp_max - $smp_min <= $skew_limit}]

  # hold buffers, named by the timing repair
  set hold_area 0.0
  set hold_count 0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match sg13g2_fill* [$master getName]]} {
      continue
    }
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
      incr hold_count
    }
  }
  if {$cell_area <= 0} {
    error "no cell area"
  }
  set share [expr {100.0 * $hold_area / $cell_area}]
  row "hold buffers ($hold_count)" [format "< %.1f %%" $hold_area_limit] \
    [format "%.2f %% (%.0f of %.0f um2)" $share $hold_area $cell_area] [expr {$share < $hold_area_limit}]
}

if {![info exists ::env(DESIGN_DB)] || ![file exists $::env(DESIGN_DB)]} {
  puts "clock report: DESIGN_DB names no database"
  exit 2
}
set design_db $::env(DESIGN_DB)
set ::clock_tree_built 1
if {[catch {
  source $flow_dir/setup.tcl
  if {![[ord::get_db_block] designIsRouted]} {
    error "[[ord::get_db_block] getName] is not routed"
  }
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules -for_timing
  measure
} message]} {
  print_table
  puts "clock report: cannot measure: $message"
  exit 2
}
print_table

# A row keyed clock_report in signoff/pending lists the misses as open; a row under which
# nothing fails is itself an error, as for the sign-off command's own rows.
set listed 0
set pending_file [file join [file dirname $flow_dir] signoff pending]
if {[file exists $pending_file]} {
  set handle [open $pending_file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^clock_report\s} $line]} {
      set listed 1
    }
  }
  close $handle
}
if {$failures && $listed} {
  puts "clock report: $failures of [llength $rows] checks FAIL, listed as open in signoff/pending"
  exit 0
} elseif {$failures} {
  puts "clock report: $failures of [llength $rows] checks FAIL"
  exit 1
} elseif {$listed} {
  puts "clock report: all [llength $rows] checks pass, but signoff/pending still lists clock_report"
  exit 1
}
puts "clock report: all [llength $rows] checks pass"
exit 0
