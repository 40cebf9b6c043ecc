# Hold on the paths beside the scheduled clock groups, and the hold cells on them, in one mode at
# one corner on the final database with the sign-off extraction.
#
# A hold cell is an instance on a signal net that the timing repair named hold<N>, or a delay
# cell (sg13g2_dlygate*) on a signal net, which covers the buffers that the repair sized into
# delay cells. The clock tree's own delay cells drive clock nets and are left out.

foreach name {DESIGN_DB SPEF MODE_SDC MODE CORNER LIBERTY PATH_LIST} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "hold paths: $name is not set"
    exit 2
  }
}
foreach file [concat $::env(DESIGN_DB) $::env(SPEF) $::env(MODE_SDC) $::env(LIBERTY)] {
  if {![file exists $file]} {
    puts "hold paths: $file not found"
    exit 2
  }
}
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# views at the corner, sign-off extraction, mode constraints
foreach lib $::env(LIBERTY) {
  read_liberty $lib
}
read_db $::env(DESIGN_DB)
set block [ord::get_db_block]
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)

proc is_macro {inst} {
  return [[$inst getMaster] isBlock]
}

proc is_clock_gate {inst} {
  return [string match *lgcp* [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
  return [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

proc is_hold_cell {inst} {
  set iterm [output_iterm $inst]
  if {$iterm eq "" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
    return 0
  }
  return [expr {[regexp {^hold[0-9]+$} [$inst getName]] || [string match sg13g2_dlygate* [[$inst getMaster] getName]]}]
}

# The database escapes the brackets of flattened names and the timer does not; lookups go by
# the timer's names.
proc timer_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# register and macro clock pins below a net, through the tree's repeaters and gates
proc sink_cells_below {net} {
  set cells {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_repeater $inst] || [is_clock_gate $inst]} {
        set output [output_iterm $inst]
        if {$output ne ""} {
          lappend nets [$output getNet]
        }
      } else {
        lappend cells $inst
      }
    }
  }
  return $cells
}

# scheduled groups by query
set group_of [dict create]
foreach inst [$block getInsts] {
  if {[is_macro $inst]} {
    dict set group_of [timer_name $inst] macro
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![is_clock_gate $inst] || ![string match *.u_acc_gate.* $name]} {
    continue
  }
  set group [expr {[string match *slice* $name] ? "correlator" : [string match *cmac* $name] ? "cmac" : ""}]
  if {$group eq ""} {
    continue
  }
  foreach cell [sink_cells_below [[output_iterm $inst] getNet]] {
    dict set group_of [timer_name $cell] $group
  }
}
set members [dict create macro {} correlator {} cmac {}]
foreach inst [$block getInsts] {
  set name [timer_name $inst]
  if {[dict exists $group_of $name]} {
    dict lappend members [dict get $group_of $name] [$inst getName]
  }
}
dict for {group cells} $members {
  if {![llength $cells]} {
    error "no cells found for the $group group"
  }
}

proc group_of_pin {pin} {
  global group_of
  if {[get_property $pin is_port]} {
    return port
  }
  set cell [get_full_name [get_property $pin instance]]
  if {[dict exists $group_of $cell]} {
    return [dict get $group_of $cell]
  }
  return base
}

proc pin_kind {pin} {
  set name [get_property $pin lib_pin_name]
  if {[get_property $pin is_port]} {
    return port
  }
  if {$name in {SCD SCE}} {
    return scan
  }
  if {$name in {RESET_B SET_B}} {
    return async
  }
  return data
}

set hold_cells [dict create]
foreach inst [$block getInsts] {
  if {[is_hold_cell $inst]} {
    dict set hold_cells [timer_name $inst] 1
  }
}

set out [open $::env(PATH_LIST) w]
puts $out "# mode $::env(MODE) corner $::env(CORNER)"
foreach group {macro correlator cmac} {
  puts $out "group\t$group\t[llength [dict get $members $group]]"
}
puts $out "hold_cells\t[dict size $hold_cells]"

# Removal checks on the reset pins are left out. Hold delay on a path is the sum of the hold cells' own arcs on it. Taking it off the slack
# estimates the slack before repair, with the wires and the other sizing left as they are.
proc write_path {category path_end} {
  global out hold_cells
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  if {[pin_kind $end] eq "async"} {
    return
  }
  set points [get_property $path_end points]
  set added 0.0
  set count 0
  set previous ""
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && [get_property $pin direction] eq "output"} {
      set cell [get_full_name [get_property $pin instance]]
      if {[dict exists $hold_cells $cell]} {
        set added [expr {$added + $arrival - $previous}]
        incr count
      }
    }
    set previous $arrival
  }
  puts $out [format "path\t%s\t%s\t%s\t%s\t%s\t%s\t%.6f\t%.6f\t%d" $category [get_full_name $end] \
    [pin_kind $end] [group_of_pin $end] [get_full_name $start] [group_of_pin $start] \
    [get_property $path_end slack] $added $count]
}

proc hold_ends {args} {
  return [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 {*}$args]
}

# endpoints on the macros' data inputs, and paths launched by the macros
set macro_inputs {}
foreach cell [dict get $members macro] {
  foreach iterm [[$block findInst $cell] getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend macro_inputs "$cell/[[$iterm getMTerm] getName]"
    }
  }
}
foreach path_end [hold_ends -to [get_pins $macro_inputs]] {
  write_path into_macro $path_end
}
foreach path_end [hold_ends -from [get_cells [dict get $members macro]]] {
  write_path out_of_macro $path_end
}

# paths into each late group from outside it
set registers [all_registers -cells]
foreach group {correlator cmac} {
  set outside {}
  foreach cell $registers {
    set name [get_full_name $cell]
    if {![dict exists $group_of $name] || [dict get $group_of $name] ne $group} {
      lappend outside $cell
    }
  }
  foreach path_end [hold_ends -from [concat $outside [all_inputs]] -to [get_cells [dict get $members $group]]] {
    write_path into_$group $path_end
  }
}

# each hold cell's worst hold path and the pins that it drives
foreach inst [$block getInsts] {
  set cell [timer_name $inst]
  if {![dict exists $hold_cells $cell]} {
    continue
  }
  set output [output_iterm $inst]
  set loads {}
  set nets [list [$output getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[is_repeater $load] && ![is_macro $load]} {
        set next [output_iterm $load]
        if {$next ne ""} {
          lappend nets [$next getNet]
        }
        continue
      }
      set pin [get_pins "[$load getName]/[[$iterm getMTerm] getName]"]
      lappend loads "[group_of_pin $pin]:[pin_kind $pin]"
    }
    foreach bterm [$current getBTerms] {
      lappend loads port:port
    }
  }
  set path_end [lindex [find_timing_paths -path_delay min -through [get_pins [$inst getName]/[[$output getMTerm] getName]] \
    -group_path_count 1 -endpoint_path_count 1] 0]
  if {$path_end eq ""} {
    puts $out [format "cell\t%s\t%s\t%s\t-\t-\t-\t-\t-\tunconstrained" $cell [[$inst getMaster] getName] \
      [join [lsort -unique $loads] ,]]
    continue
  }
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  puts $out [format "cell\t%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\t%.6f" $cell [[$inst getMaster] getName] \
    [join [lsort -unique $loads] ,] [get_full_name $start] [group_of_pin $start] [get_full_name $end] \
    [group_of_pin $end] [pin_kind $end] [get_property $path_end slack]]
}
puts $out "end"
close $out
puts "hold paths: $::env(MODE) at $::env(CORNER) written to $::env(PATH_LIST)"
