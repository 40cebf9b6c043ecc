set block [ord::get_db_block]
# The targets are set in the tree stage's reading, midway between early and late arrival at
# the slow corner on placement estimates. Sign-off reads the routed tree on its own extraction
# with 12% more capacitance, which put the base registers 0.17 ns and the macro clock pins
# 0.10 ns later than the flow's extraction (run r08). The base mean is aimed 0.10 ns below the
# plan's, so that the latest sink, 0.40 ns after the mean behind the clock gates, stays under
# 3.0 ns as sign-off reads it; port registers below 2.50 ns are padded towards 2.55 ns, which
# sign-off reads near 2.7 ns, and the macro branch gives back the difference of the two drifts.
set base_target 2.30
set port_register_floor 2.50
set port_register_target 2.55
set sram_offset [expr {-0.70 + 0.075}]
set loop_offset 0.25
set smp_target 2.70
set delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2 sg13g2_buf_1}

# clock network queries
proc is_macro {inst} {
  return [[$inst getMaster] isBlock]
}

proc is_clock_gate {inst} {
  return [string match *lgcp* [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
  return [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]
}

# register and macro clock pins below a net, through the tree's buffers and inverters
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
      } elseif {![is_clock_gate $inst]} {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $sinks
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
  expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}
}

proc mean_insertion {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [insertion $pin]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# every n-th pin, so that padding decisions on large groups stay quick
proc sample {pins count} {
  set step [expr {max(1, [llength $pins] / $count)}]
  set picked {}
  for {set i 0} {$i < [llength $pins]} {incr i $step} {
    lappend picked [lindex $pins $i]
  }
  return $picked
}

proc remove_pad {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Delay cells go in front of the given pins, one at a time, each the largest that keeps the
# mean insertion of the sinks within 20 ps of the target. The first cell drives the pins and
# is a buffer where it has several of them.
proc pad_clock_pins {pins sinks target name} {
  global delay_cells block
  set sinks [get_pins $sinks]
  set cells {}
  for {set step 0} {$step < 12} {incr step} {
    set gap [expr {$target - [mean_insertion $sinks]}]
    if {$gap < 0.02} {
      break
    }
    set first [lindex $pins 0]
    lassign [[$block findITerm $first] getAvgXY] found x y
    set xy [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    set candidates $delay_cells
    if {$step == 0 && [llength $pins] > 1} {
      set candidates {sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1}
    }
    set inst [insert_buffer -load_pins [get_pins $pins] -buffer_cell [lindex $candidates end] \
      -buffer_name ${name}_pad -net_name ${name}_pad -location $xy]
    set pins [list "[get_full_name $inst]/A"]
    foreach cell $candidates {
      replace_cell $inst $cell
      if {[mean_insertion $sinks] <= $target + 0.02} {
        break
      }
    }
    if {abs([mean_insertion $sinks] - $target) > $gap} {
      remove_pad [$block findInst [get_full_name $inst]]
      break
    }
    lappend cells [get_full_name $inst]
  }
  set mean [mean_insertion $sinks]
  puts [format "clock pad %-28s %2d cells, mean %.3f ns for %.3f ns" $name [llength $cells] $mean $target]
  return $cells
}

# groups by query
set core_net [$block findNet clk_core]
set sram_pins {}
foreach iterm [$core_net getITerms] {
  if {[is_macro [$iterm getInst]]} {
    lappend sram_pins $iterm
  }
}
set loop_gates [dict create correlator {} cmac {}]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![is_clock_gate $inst] || ![string match *.u_acc_gate.* $name]} {
    continue
  }
  if {[string match *slice* $name]} {
    dict lappend loop_gates correlator $inst
  } elseif {[string match *cmac* $name]} {
    dict lappend loop_gates cmac $inst
  }
}
puts "clock groups: [llength $sram_pins] macro clock pins, [llength [dict get $loop_gates correlator]] correlator and [llength [dict get $loop_gates cmac]] cmac accumulator gates"
if {[llength $sram_pins] == 0 || [llength [dict get $loop_gates correlator]] == 0 || [llength [dict get $loop_gates cmac]] == 0} {
  error "clock groups not found"
}

# register trees
# The macros come off the trunk ahead of the register tree, so they are no sinks of it.
foreach iterm $sram_pins {
  $iterm disconnect
}
# Leaf clusters span at most 60 um and aim at 0.15 ns at the register clock pins at the slow
# corner, which keeps the routed edge under the typical corner's 150 ps limit.
clock_tree_synthesis -sink_clustering_size 8 -sink_clustering_max_diameter 60 -max_sink_slew 0.15 \
  -max_skew 0.3

# trunk buffer at the clk_core pin
set core_pin [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set trunk_xy [list [ord::dbu_to_microns [$core_pin xMin]] [ord::dbu_to_microns [[$block getCoreArea] yMin]]]
set trunk [insert_buffer -net clk_core -buffer_cell sg13g2_buf_16 -location $trunk_xy \
  -buffer_name clk_core_trunk -net_name clk_core_trunk]
set trunk_net [output_net [$block findInst [get_full_name $trunk]]]

# macro branch off the trunk
set sram_root [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] clk_sram_root]
$sram_root setLocation [ord::microns_to_dbu [expr {[lindex $trunk_xy 0] + 10.0}]] [ord::microns_to_dbu [lindex $trunk_xy 1]]
$sram_root setPlacementStatus PLACED
[$sram_root findITerm A] connect $trunk_net
set sram_net [odb::dbNet_create $block clk_sram]
$sram_net setSigType CLOCK
[$sram_root findITerm X] connect $sram_net
foreach iterm $sram_pins {
  $iterm connect $sram_net
}
# the macros' clock pins allow 0.476 ns of slew at the typical corner
clock_tree_synthesis -clk_nets clk_sram -sink_clustering_size 8 -max_sink_slew 0.30 -no_insertion_delay
set ::clock_tree_built 1
estimate_parasitics -placement

# group sinks
set sram_sinks [lmap iterm $sram_pins {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
set loop_sinks [dict create]
set late_sinks {}
dict for {group gates} $loop_gates {
  foreach gate $gates {
    set sinks [sinks_below [output_net $gate]]
    dict set loop_sinks [$gate getName] $sinks
    lappend late_sinks {*}$sinks
  }
}
set late_lookup [dict create]
foreach pin $late_sinks {
  dict set late_lookup $pin 1
}
set base_sinks {}
foreach pin [sinks_below $trunk_net] {
  if {![dict exists $late_lookup $pin] && $pin ni $sram_sinks} {
    lappend base_sinks $pin
  }
}
puts "clock sinks: [llength $base_sinks] base, [llength $late_sinks] late, [llength $sram_sinks] macro"

# root padding for the base mean
set base_sample [sample $base_sinks 400]
pad_clock_pins [list "[get_full_name $trunk]/A"] $base_sample $base_target core_root
set base_mean [mean_insertion [get_pins $base_sample]]

# macro branch at its planned offset
pad_clock_pins [list clk_sram_root/A] $sram_sinks [expr {$base_mean + $sram_offset}] sram_branch

# loop groups behind their own gates
dict for {gate sinks} $loop_sinks {
  set label [string map {\\ {} . _ \[ _ \] _} [regsub {\.u_acc_gate.*} $gate {}]]
  pad_clock_pins [list $gate/CLK] [sample $sinks 100] [expr {$base_mean + $loop_offset}] ${label}_loop
}

# port registers into their window
proc clk_name {path_end side} {
  set clock [get_property $path_end ${side}_clock]
  if {$clock eq ""} {
    return ""
  }
  return [sta::get_name $clock]
}

set port_registers {}
foreach path_end [find_timing_paths -from [all_inputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  if {[clk_name $path_end startpoint] eq "clk_core" && [clk_name $path_end endpoint] eq "clk_core"} {
    lappend port_registers [get_property [get_property $path_end endpoint] instance]
  }
}
foreach path_end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  if {[clk_name $path_end startpoint] eq "clk_core" && [clk_name $path_end endpoint] eq "clk_core"} {
    lappend port_registers [get_property [get_property $path_end startpoint] instance]
  }
}
set port_clock_pins [dict create]
foreach cell [lsort -unique [lmap cell $port_registers {get_full_name $cell}]] {
  set inst [$block findInst $cell]
  if {[is_macro $inst]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin "$cell/[[$iterm getMTerm] getName]"
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [get_property [get_pins $pin] is_register_clock]} {
      dict lappend port_clock_pins [[$iterm getNet] getName] $pin
    }
  }
}
set early_port_pins 0
dict for {leaf pins} $port_clock_pins {
  set early {}
  foreach pin $pins {
    if {[insertion [get_pins $pin]] < $port_register_floor} {
      lappend early $pin
    }
  }
  if {[llength $early]} {
    incr early_port_pins [llength $early]
    pad_clock_pins $early $early $port_register_target port_[incr port_leaf]
  }
}
puts "port registers: [dict size $port_clock_pins] leaf nets, $early_port_pins clock pins padded"

# clk_smp tree padded at its root
set smp_net [$block findNet clk_smp]
set smp_roots [lmap iterm [$smp_net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
pad_clock_pins $smp_roots [sample [sinks_below $smp_net] 200] $smp_target smp_root
