# Insertion is read as sign-off reads it at a register clock pin: the clock arrival at the slow
# corner on the maximum-RC extraction, with the constraints' 5% early and late derates, midway
# between the early and the late arrival.

set repository [file dirname [file dirname [file normalize [info script]]]]
set limit_latest 3.0
set port_window {2.50 3.00}
set skew_limit 0.6
set offset_tolerance 0.15
set base_plan 2.45
set base_window {2.15 2.75}
set group_plan {
  sram       {-0.70 0.10 "SRAM clock pins"}
  correlator {0.25 0.15 "correlator accumulators"}
  cmac       {0.25 0.15 "CMAC accumulators"}
}
set smp_plan 2.7
set hold_area_limit 2.0

set schedule_table [expr {[info exists ::env(SCHEDULE_TABLE)] ? $::env(SCHEDULE_TABLE) : "build/clock/skew_schedule.rst"}]
set sink_list [expr {[info exists ::env(SINK_LIST)] ? $::env(SINK_LIST) : "build/clock/clock_sinks.tsv"}]
file delete -force $schedule_table $sink_list

set rows {}
set failures 0
set requirements 0

# A requirement row fails the report; a plan row only says whether the plan's budget holds.
# Each requirement row has a key, its name up to the count, for signoff/pending.
set failed_keys {}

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

proc row_key {check} {
  set name [string trim [regsub { \(.*} $check {}]]
  return [string trim [regsub -all {[^a-z0-9]+} [string tolower $name] _] _]
}

proc row {kind check planned achieved pass} {
  global rows failures requirements failed_keys
  if {$kind eq "requirement"} {
    incr requirements
    if {!$pass} {
      incr failures
      lappend failed_keys [row_key $check]
    }
    set result [expr {$pass ? "pass" : "FAIL"}]
  } else {
    set result [expr {$pass ? "within plan" : "over plan"}]
  }
  lappend rows [list $check $planned $achieved $result]
}

proc print_table {} {
  global rows
  puts [format "%-48s %-20s %-70s %s" check planned achieved result]
  foreach line $rows {
    puts [format "%-48s %-20s %-70s %s" {*}$line]
  }
}

proc plain {name} {
  return [string map {\\ {}} $name]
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

# {pin gate} for each sink in the fan-out of a clock net, with the nearest clock gate above it
proc sinks_below {net {gate ""}} {
  set sinks {}
  set nets [list [list $net $gate]]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    lassign $current net gate
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_repeater $inst] || [is_clock_gate $inst]} {
        set below [expr {[is_clock_gate $inst] ? [plain [$inst getName]] : $gate}]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [list [$output getNet] $below]
          }
        }
      } else {
        set pin "[$inst getName]/[[$iterm getMTerm] getName]"
        if {[is_macro $inst] || [get_property [get_pins $pin] is_register_clock]} {
          lappend sinks [list $pin $gate]
        }
      }
    }
  }
  return $sinks
}

proc clock_port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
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

# early, late and midway arrival of the rising edge
proc arrival {pin} {
  set object [get_pins $pin]
  set early [get_property $object arrival_min_rise]
  set late [get_property $object arrival_max_rise]
  if {![string is double -strict $late] || ![string is double -strict $early] || $late > 1e10 || $early < -1e10} {
    error "no clock arrival at [plain $pin]"
  }
  return [list $early $late [expr {($early + $late) / 2}]]
}

proc insertion {pin} {
  global insertions
  return [lindex [dict get $insertions $pin] 2]
}

# mean, least and latest insertion, and the latest pin
proc stats {pins what} {
  if {![llength $pins]} {
    error "no sinks in $what"
  }
  set sum 0.0
  set low Inf
  set high -Inf
  set latest ""
  foreach pin $pins {
    set value [insertion $pin]
    set sum [expr {$sum + $value}]
    set low [expr {min($low, $value)}]
    if {$value > $high} {
      set high $value
      set latest $pin
    }
  }
  return [list [expr {$sum / [llength $pins]}] $low $high $latest]
}

proc clock_name {path_end side} {
  set clock [get_property $path_end ${side}_clock]
  if {$clock eq ""} {
    return ""
  }
  return [sta::get_name $clock]
}

proc short {name} {
  return [string map {u_filter_array. {} .u_slice. . .u_tile. . .u_cell {}} [plain $name]]
}

proc sign {value} {
  return [format %+.3f $value]
}

proc measure {} {
  global limit_latest port_window skew_limit offset_tolerance base_plan base_window group_plan smp_plan hold_area_limit
  global insertions members gates base_pins port_pins base_mean core_sinks gate_of smp_pins
  set block [ord::get_db_block]

  # every clk_core sink, read from the tree
  set core_sinks {}
  set gate_of [dict create]
  foreach sink [sinks_below [clock_port_net clk_core]] {
    lassign $sink pin gate
    lappend core_sinks $pin
    dict set gate_of $pin $gate
  }
  if {![llength $core_sinks]} {
    error "no clk_core sinks found"
  }
  set registers [llength [all_registers -clock clk_core -clock_pins]]
  if {$registers != [llength $core_sinks]} {
    error "the clk_core tree reaches [llength $core_sinks] sinks, the timer $registers register clock pins"
  }
  set insertions [dict create]
  foreach pin $core_sinks {
    dict set insertions $pin [arrival $pin]
  }

  # scheduled groups by query
  set members [dict create sram {} correlator {} cmac {}]
  set gates [dict create correlator {} cmac {}]
  foreach pin $core_sinks {
    if {[is_macro [$block findInst [file dirname $pin]]]} {
      dict lappend members sram $pin
    }
  }
  foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    if {![is_clock_gate $inst] || ![string match *.u_acc_gate.* $name]} {
      continue
    }
    if {[string match *.u_tap_corr.g_slice* $name]} {
      set group correlator
    } elseif {[string match *.u_cmac.* $name]} {
      set group cmac
    } else {
      continue
    }
    set pins [lmap sink [sinks_below [output_net $inst] $name] { lindex $sink 0 }]
    if {![llength $pins]} {
      error "no sinks behind $name"
    }
    dict lappend members $group {*}$pins
    dict set gates $group $name $pins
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
  lassign [stats $core_sinks "clk_core"] core_mean core_min core_max core_latest
  row requirement "clk_core sinks ([llength $core_sinks])" [format "<= %.2f" $limit_latest] \
    [format "latest %.3f at %s" $core_max [short $core_latest]] [expr {$core_max <= $limit_latest}]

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
  set register_pin [dict create]
  foreach pin $core_sinks {
    if {![is_macro [$block findInst [file dirname $pin]]]} {
      dict set register_pin [plain [file dirname $pin]] $pin
    }
  }
  set port_pins {}
  foreach cell [lsort -unique [lmap cell $port_cells { plain $cell }]] {
    if {[dict exists $register_pin $cell]} {
      lappend port_pins [dict get $register_pin $cell]
    }
  }
  if {![llength $port_pins]} {
    error "no port registers found on clk_core"
  }
  lassign [stats $port_pins "port registers"] port_mean port_min port_max port_latest
  row requirement "port registers ([llength $port_pins])" [format "%.2f to %.2f" {*}$port_window] \
    [format "mean %.3f, %.3f to %.3f, latest %s" $port_mean $port_min $port_max [short [file dirname $port_latest]]] \
    [expr {$port_min >= [lindex $port_window 0] && $port_max <= [lindex $port_window 1]}]

  # base registers
  lassign [stats $base_pins "base registers"] base_mean base_min base_max base_latest
  row requirement "unscheduled skew, base registers" [format "<= %.2f" $skew_limit] \
    [format "%.3f" [expr {$base_max - $base_min}]] [expr {$base_max - $base_min <= $skew_limit}]
  row plan "base registers ([llength $base_pins]), plan budget" \
    [format "%.2f, %.2f to %.2f" $base_plan {*}$base_window] \
    [format "mean %.3f, %.3f to %.3f" $base_mean $base_min $base_max] \
    [expr {$base_min >= [lindex $base_window 0] && $base_max <= [lindex $base_window 1]}]

  # scheduled groups against the base mean
  dict for {group plan} $group_plan {
    lassign $plan offset spread label
    set pins [dict get $members $group]
    lassign [stats $pins $label] mean low high latest
    set achieved [expr {$mean - $base_mean}]
    row requirement "$label ([llength $pins]), mean offset" [format "%+.2f +/-%.2f" $offset $offset_tolerance] \
      [format "%+.3f (mean %.3f)" $achieved $mean] [expr {abs($achieved - $offset) <= $offset_tolerance}]
    if {$group eq "sram"} {
      set parts [dict create]
      foreach pin $pins {
        dict set parts [plain [file dirname $pin]] [list $pin]
      }
      set unit "pin"
    } else {
      set parts [dict get $gates $group]
      set unit "gate group"
    }
    set worst 0.0
    set worst_part ""
    dict for {part part_pins} $parts {
      set miss [expr {[lindex [stats $part_pins $part] 0] - $base_mean - $offset}]
      if {abs($miss) >= abs($worst)} {
        set worst $miss
        set worst_part $part
      }
    }
    row requirement "$label, each $unit ([dict size $parts])" \
      [format "%+.2f +/-%.2f" $offset $offset_tolerance] \
      [format "worst %s from plan at %s" [sign $worst] [short $worst_part]] [expr {abs($worst) <= $offset_tolerance}]
    row plan "$label, spread about the mean" [format "+/-%.2f" $spread] \
      [format "%s %s" [sign [expr {$low - $mean}]] [sign [expr {$high - $mean}]]] \
      [expr {$mean - $low <= $spread && $high - $mean <= $spread}]
  }

  # clk_smp
  set smp_pins [lmap sink [sinks_below [clock_port_net clk_smp]] { lindex $sink 0 }]
  foreach pin $smp_pins {
    dict set insertions $pin [arrival $pin]
  }
  lassign [stats $smp_pins "clk_smp"] smp_mean smp_min smp_max
  row requirement "clk_smp insertion ([llength $smp_pins])" [format "%.2f +/-%.2f" $smp_plan $offset_tolerance] \
    [format "mean %.3f" $smp_mean] [expr {abs($smp_mean - $smp_plan) <= $offset_tolerance}]
  row requirement "clk_smp skew" [format "<= %.2f" $skew_limit] [format "%.3f" [expr {$smp_max - $smp_min}]] \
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
  row requirement "hold buffers ($hold_count)" [format "< %.1f %%" $hold_area_limit] \
    [format "%.2f %% (%.0f of %.0f um2)" $share $hold_area $cell_area] [expr {$share < $hold_area_limit}]
}

# latest sinks of each group, and of the base registers by the clock gate above them
proc print_latest {} {
  global insertions members base_pins port_pins core_sinks gate_of
  set count 10
  puts ""
  puts "latest clk_core sinks (early, late, insertion)"
  set sorted [lsort -real -decreasing -index 1 [lmap pin $core_sinks { list $pin [insertion $pin] }]]
  foreach entry [lrange $sorted 0 [expr {$count - 1}]] {
    lassign $entry pin value
    lassign [dict get $insertions $pin] early late
    set gate [dict get $gate_of $pin]
    puts [format "  %.3f %.3f %.3f  %s  behind %s" $early $late $value [plain $pin] [expr {$gate eq "" ? "no clock gate" : $gate}]]
  }
  foreach {label pins} [list "port registers" $port_pins "base registers" $base_pins \
      "SRAM clock pins" [dict get $members sram] "correlator accumulators" [dict get $members correlator] \
      "CMAC accumulators" [dict get $members cmac]] {
    puts ""
    puts "latest $label"
    set sorted [lsort -real -decreasing -index 1 [lmap pin $pins { list $pin [insertion $pin] }]]
    foreach entry [lrange $sorted 0 4] {
      lassign $entry pin value
      set gate [dict get $gate_of $pin]
      puts [format "  %.3f  %s  behind %s" $value [plain $pin] [expr {$gate eq "" ? "no clock gate" : $gate}]]
    }
  }
  puts ""
  puts "base registers by the clock gate above them, latest first"
  set by_gate [dict create]
  foreach pin $base_pins {
    set gate [dict get $gate_of $pin]
    dict lappend by_gate [expr {$gate eq "" ? "no clock gate" : $gate}] $pin
  }
  set summary {}
  dict for {gate pins} $by_gate {
    lassign [stats $pins $gate] mean low high
    lappend summary [list $gate [llength $pins] $mean $low $high]
  }
  foreach entry [lrange [lsort -real -decreasing -index 4 $summary] 0 14] {
    puts [format "  %5d  mean %.3f  %.3f to %.3f  %s" {*}[lrange $entry 1 end] [lindex $entry 0]]
  }
}

proc write_sink_list {path} {
  global insertions gate_of members base_pins port_pins smp_pins
  set group [dict create]
  foreach pin $base_pins {
    dict set group $pin base
  }
  set port [dict create]
  foreach pin $port_pins {
    dict set port $pin 1
  }
  dict for {name pins} $members {
    foreach pin $pins {
      dict set group $pin $name
    }
  }
  foreach pin $smp_pins {
    dict set group $pin clk_smp
  }
  file mkdir [file dirname $path]
  set handle [open $path w]
  puts $handle "pin\tgroup\tport_register\tclock_gate\tearly_ns\tlate_ns\tinsertion_ns"
  dict for {pin values} $insertions {
    set gate [expr {[dict exists $gate_of $pin] ? [dict get $gate_of $pin] : ""}]
    set on_port [expr {[dict exists $port $pin] ? "yes" : "no"}]
    puts $handle [join [list [plain $pin] [dict get $group $pin] $on_port $gate {*}[lmap value $values { format %.4f $value }]] \t]
  }
  close $handle
}

proc table_row {handle cells} {
  set first 1
  foreach cell $cells {
    puts $handle [expr {$first ? "   * - $cell" : "     - $cell"}]
    set first 0
  }
}

proc schedule_row {handle name pins offset} {
  global base_mean offset_tolerance
  set achieved [expr {[lindex [stats $pins $name] 0] - $base_mean}]
  set difference [expr {$achieved - $offset}]
  table_row $handle [list $name [llength $pins] [format %+.2f $offset] [sign $achieved] [sign $difference] \
    [expr {abs($difference) <= $offset_tolerance ? "yes" : "no"}]]
}

proc write_schedule {path layout} {
  global base_pins base_mean members gates group_plan
  lassign [stats $base_pins "base registers"] mean low high
  set digest [lindex [exec sha256sum $layout] 0]
  file mkdir [file dirname $path]
  set handle [open $path w]
  puts $handle ".. Generated by scripts/clock_report.tcl (make clock-report; make skew-schedule copies it"
  puts $handle "   into doc/) from the layout $layout, SHA-256 $digest."
  puts $handle "   Mode func, slow corner, sign-off's reading of the insertion. Do not edit."
  puts $handle ""
  puts $handle ".. list-table:: Base registers, the reference of every offset"
  puts $handle "   :header-rows: 1"
  puts $handle ""
  table_row $handle {Group Sinks "Mean insertion (ns)" "Range (ns)"}
  table_row $handle [list "base registers" [llength $base_pins] [format %.3f $mean] [format "%.3f to %.3f" $low $high]]
  puts $handle ""
  puts $handle ".. list-table:: Skew schedule, offsets from the base mean"
  puts $handle "   :header-rows: 1"
  puts $handle ""
  table_row $handle {Group Sinks "Planned (ns)" "Achieved (ns)" "Difference (ns)" "Within 150 ps"}
  set offset [lindex [dict get $group_plan sram] 0]
  foreach pin [lsort [dict get $members sram]] {
    schedule_row $handle "``[plain [file dirname $pin]]``" [list $pin] $offset
  }
  schedule_row $handle "SRAM clock pins, all" [dict get $members sram] $offset
  foreach group {correlator cmac} {
    lassign [dict get $group_plan $group] offset spread label
    foreach gate [lsort -dictionary [dict keys [dict get $gates $group]]] {
      schedule_row $handle "``[string map {.u_cell {}} $gate]``" [dict get $gates $group $gate] $offset
    }
    schedule_row $handle "$label, all" [dict get $members $group] $offset
  }
  close $handle
}

foreach name {DESIGN_DB SDC SPEF LAYOUT} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "clock report: $name names no file"
    exit 2
  }
}
if {![info exists ::env(MACROS)] || ![llength $::env(MACROS)]} {
  puts "clock report: MACROS names no macro"
  exit 2
}

set_thread_count $::env(THREADS)
set ::clock_tree_built 1
if {[catch {
  # sign-off times the cells by the platform's copy of the slow Liberty, an older revision than
  # the kit's that the flow reads; the report takes the same copy to read the same arrivals
  read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  foreach macro $::env(MACROS) {
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
  }
  read_db $::env(DESIGN_DB)
  if {![[ord::get_db_block] designIsRouted]} {
    error "[[ord::get_db_block] getName] is not routed"
  }
  read_sdc $::env(SDC)

  # The extraction comes in after the constraints, so that their loads reach every net.
  read_spef $::env(SPEF)
  lassign [annotation_counts [file join [file dirname $::env(SPEF)] annotation.txt]] bare partial open_outputs
  puts "parasitics: $open_outputs open outputs without a net left out"
  if {$bare || $partial} {
    error "$bare nets without and $partial with partial parasitics"
  }

  measure
  write_schedule $schedule_table $::env(LAYOUT)
  write_sink_list $sink_list
} message]} {
  print_table
  puts "clock report: cannot measure: $message"
  exit 2
}
print_table
print_latest
puts ""
puts "schedule table $schedule_table, sinks $sink_list"

# A row keyed clock_report:KEY in signoff/pending lists the miss of that requirement as open.
# A miss that no row lists fails, and so does a row whose requirement passes, as for the
# sign-off command's own rows.
set listed {}
set pending_file [file join $repository signoff pending]
if {[file exists $pending_file]} {
  set handle [open $pending_file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^clock_report:(\S+)} $line -> key]} {
      lappend listed $key
    } elseif {[regexp {^clock_report\s} $line]} {
      puts "clock report: signoff/pending lists clock_report without a requirement key"
      exit 1
    }
  }
  close $handle
}
set unlisted {}
foreach key $failed_keys {
  if {$key ni $listed} {
    lappend unlisted $key
  }
}
set passing {}
foreach key $listed {
  if {$key ni $failed_keys} {
    lappend passing $key
  }
}
if {[llength $unlisted]} {
  puts "clock report: $failures of $requirements requirements FAIL, not listed as open: [join $unlisted {, }]"
  exit 1
} elseif {[llength $passing]} {
  puts "clock report: signoff/pending lists requirements that pass or do not exist: [join $passing {, }]"
  exit 1
} elseif {$failures} {
  puts "clock report: $failures of $requirements requirements FAIL, each listed as open in signoff/pending"
  exit 0
}
puts "clock report: all $requirements requirements pass"
exit 0
