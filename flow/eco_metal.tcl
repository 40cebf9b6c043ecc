set design_db $::env(BASE_DB)
set ::clock_tree_built 1
set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl
source $flow_dir/scan_stitch.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set reports $::env(REPORTS)
set changes [open $reports/1_metal_changes.rpt w]

set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -start_incremental

# the cells as they stand, which the change must leave as and where they are
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# names in the patch are plain; the database keeps the DEF's escapes of brackets
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [escaped $name]]
  }
  if {$inst eq "NULL"} {
    error "metal ECO: no cell $name in the layout"
  }
  return $inst
}

proc plain_location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc microns {dbu} {
  return [format %.1f [ord::dbu_to_microns $dbu]]
}

# nets whose pins change are routed anew
set touched_nets [dict create]
set lost_nets [dict create]
proc touch {net} {
  global touched_nets
  $net setDoNotTouch 0
  dict set touched_nets [$net getName] $net
}

proc net_named {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    puts $::changes "new net  $name"
  }
  return $net
}

proc existing_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [escaped $name]]
  }
  if {$net eq "NULL"} {
    error "metal ECO: no net $name in the layout"
  }
  return $net
}

proc move_pin {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {[$old getName] eq [$net getName]} {
      return
    }
    touch $old
    dict set ::lost_nets [$old getName] 1
    $iterm disconnect
  }
  touch $net
  $iterm connect $net
  set inst [$iterm getInst]
  puts $::changes [format "pin  %s/%s  from %s to %s" [plain_name [$inst getName]] [[$iterm getMTerm] getName] \
    [expr {$old eq "NULL" ? "nothing" : [plain_name [$old getName]]}] [plain_name [$net getName]]]
}

# tie-high of a group, on a net of its own that the group's used inputs share
proc group_high {group} {
  set tie [find_inst ${group}_tiehi_0]
  set pin [$tie findITerm L_HI]
  if {[$pin getNet] eq "NULL"} {
    set net [net_named ${group}_high]
    $pin connect $net
    touch $net
  }
  return [$pin getNet]
}

# patch
set patch_file [open $::env(PATCH)]
set used_cells {}
set flops {}
set groups [dict create]
foreach line [split [read $patch_file] \n] {
  set fields [split $line \t]
  switch -- [lindex $fields 0] {
    cell {
      lassign $fields - name master group
      set inst [find_inst $name]
      if {[[$inst getMaster] getName] ne $master} {
        error "metal ECO: $name is [[$inst getMaster] getName], not $master"
      }
      $inst setDoNotTouch 0
      lappend used_cells $inst
      dict set groups $name $group
      puts $changes [format "spare  %-28s %-18s %-14s at %s %s" $name $master $group \
        [microns [lindex [plain_location $inst] 0]] [microns [lindex [plain_location $inst] 1]]]
    }
    pin - join {
      lassign $fields kind name pin reference
      set inst [find_inst $name]
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        error "metal ECO: $name has no pin $pin"
      }
      lassign [split $reference] what net_name
      switch -- $what {
        const {
          if {$net_name eq "1"} {
            move_pin $iterm [group_high [dict get $groups $name]]
          } elseif {![string match spare_*_low_* [[$iterm getNet] getName]]} {
            error "metal ECO: $name/$pin should stay tied low"
          }
        }
        net {
          move_pin $iterm [existing_net $net_name]
        }
        new {
          move_pin $iterm [net_named $net_name]
        }
        default {
          error "metal ECO: patch line not understood: $line"
        }
      }
    }
    output {
      lassign $fields - name pin net_name
      set iterm [[find_inst $name] findITerm $pin]
      move_pin $iterm [net_named $net_name]
    }
    flop {
      lassign $fields - name register
      lappend flops [find_inst $name]
      puts $changes "register  $register  on $name"
    }
    "" {}
    default {
      error "metal ECO: patch line not understood: $line"
    }
  }
}
close $patch_file
if {![llength $used_cells]} {
  error "metal ECO: the patch uses no spare cell"
}

# limits for the flip-flops' clock, reset and scan nets
set fanout_limit 8
set chain_ceiling 1420

proc load_count {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

proc nearest_net {nets here} {
  global fanout_limit
  set best {}
  set best_distance {}
  foreach net $nets {
    if {[load_count $net] >= $fanout_limit} {
      continue
    }
    foreach iterm [$net getITerms] {
      set far [distance $here [plain_location [$iterm getInst]]]
      if {$best_distance eq {} || $far < $best_distance} {
        set best $net
        set best_distance $far
      }
    }
  }
  return [list $best $best_distance]
}

proc is_spare {inst} {
  return [string match spare_* [$inst getName]]
}

# reset: the nearest net of the count registers' reset tree with room
# A reset net's root is found back through buffers and inverters, counting the inversions.
proc reset_root {net} {
  set inversions 0
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [list [[lindex [$net getBTerms] 0] getName] $inversions]
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {}} {
      return {}
    }
    set master [[$driver getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv)_[0-9]+$} $master -> kind]} {
      return [list [plain_name [$driver getName]] $inversions]
    }
    if {$kind eq "inv"} {
      incr inversions
    }
    set next "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set next [$iterm getNet]
      }
    }
    set net $next
  }
  return {}
}

set reference_register [find_inst {u_regs.g_clip_count[0].count[0]$_DFFE_PN0P_}]
set reset_key [reset_root [[$reference_register findITerm RESET_B] getNet]]
set reset_nets [dict create]
set scan_enable_nets [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters || [is_spare $inst]} {
    continue
  }
  set net [[$inst findITerm RESET_B] getNet]
  if {![dict exists $reset_nets [$net getName]] && [reset_root $net] eq $reset_key} {
    dict set reset_nets [$net getName] $net
  }
  set net [[$inst findITerm SCE] getNet]
  dict set scan_enable_nets [$net getName] $net
}
puts "metal ECO: [dict size $reset_nets] nets on the reset tree of $reset_key"

# clock: the nearest ungated leaf of the base register tree with room
# A leaf qualifies if every sink is a flop of the base group and its source is clk_core with
# no clock gate on the way; port register leaves carry pad cells and are left alone.
proc pad_cells {net} {
  set count 0
  while {$net ne "NULL"} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {}} {
      return $count
    }
    if {[string match port_*_pad* [$driver getName]]} {
      incr count
    }
    set next "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set next [$iterm getNet]
      }
    }
    set net $next
  }
  return $count
}

set clock_leaves [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters || [is_spare $inst]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {[dict exists $clock_leaves [$net getName]]} {
    continue
  }
  set leaf 1
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ni $scan_masters} {
      set leaf 0
    }
  }
  set source [clock_source [$inst findITerm CLK]]
  if {$leaf && [lindex $source 0] eq "clk_core" && [lindex $source 1] eq {} && [pad_cells $net] == 0
      && ![string match *port* [$net getName]]} {
    dict set clock_leaves [$net getName] $net
  }
}
puts "metal ECO: [dict size $clock_leaves] ungated clk_core leaf nets without pads"

# scan chains of clk_core, traced back from every scan flop's SCD through buffers
proc scan_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq {}} {
      return {}
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] in $::scan_masters} {
      return [list flop $inst]
    }
    set inputs {}
    foreach candidate [$inst getITerms] {
      if {[$candidate isInputSignal]} {
        lappend inputs $candidate
      }
    }
    if {[llength $inputs] != 1} {
      return {}
    }
    set net [[lindex $inputs 0] getNet]
  }
  return {}
}

set successor [dict create]
set predecessor [dict create]
set chain_head [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters || [is_spare $inst]} {
    continue
  }
  set source [scan_source [$inst findITerm SCD]]
  if {$source eq {}} {
    error "metal ECO: no scan source behind [$inst getName]"
  }
  lassign $source kind from
  if {$kind eq "port"} {
    dict set chain_head $from $inst
  } else {
    dict set successor $from $inst
    dict set predecessor $inst $from
  }
}
set chain_of [dict create]
set chain_length [dict create]
set chain_added [dict create]
set chain_base [dict create]
dict for {port head} $chain_head {
  if {![regexp {scan_in\[([0-9]+)\]} [plain_name $port] -> bit]} {
    error "metal ECO: chain starts at $port"
  }
  set length 0
  set base 1
  for {set inst $head} {$inst ne {}} {} {
    dict set chain_of $inst $bit
    set source [clock_source [$inst findITerm CLK]]
    if {[lindex $source 0] ne "clk_core" || [skew_group [lindex $source 1]] ne "base"} {
      set base 0
    }
    incr length
    set inst [expr {[dict exists $successor $inst] ? [dict get $successor $inst] : {}}]
  }
  dict set chain_length $bit $length
  dict set chain_base $bit $base
}

# each flip-flop joins its nets and goes into the nearest all-base clk_core chain with room, ahead
# of the nearest register of that chain whose predecessor is a flop
foreach inst $flops {
  set here [plain_location $inst]
  set name [plain_name [$inst getName]]

  lassign [nearest_net [dict values $reset_nets] $here] net far
  if {$net eq {}} {
    error "metal ECO: no net of the reset tree has room for $name"
  }
  move_pin [$inst findITerm RESET_B] $net
  puts $changes [format "reset  %s  on %s (%s um)" $name [plain_name [$net getName]] [microns $far]]

  lassign [nearest_net [dict values $scan_enable_nets] $here] net far
  if {$net eq {}} {
    error "metal ECO: no scan_en net has room for $name"
  }
  move_pin [$inst findITerm SCE] $net
  puts $changes [format "scan_en  %s  on %s (%s um)" $name [plain_name [$net getName]] [microns $far]]

  lassign [nearest_net [dict values $clock_leaves] $here] net far
  if {$net eq {}} {
    error "metal ECO: no ungated clk_core leaf has room for $name"
  }
  move_pin [$inst findITerm CLK] $net
  puts $changes [format "clock  %s  on %s (%s um)" $name [plain_name [$net getName]] [microns $far]]

  set best {}
  set best_distance {}
  dict for {register bit} $chain_of {
    if {![dict get $chain_base $bit] || [dict get $chain_length $bit] >= $chain_ceiling} {
      continue
    }
    if {![dict exists $predecessor $register]} {
      continue
    }
    set far [distance $here [plain_location $register]]
    if {$best_distance eq {} || $far < $best_distance} {
      set best $register
      set best_distance $far
    }
  }
  if {$best eq {}} {
    error "metal ECO: no clk_core chain has room for $name"
  }
  set bit [dict get $chain_of $best]
  set scan_net [[$best findITerm SCD] getNet]
  move_pin [$inst findITerm SCD] $scan_net
  move_pin [$best findITerm SCD] [[$inst findITerm Q] getNet]
  set before [dict get $predecessor $best]
  dict set predecessor $best $inst
  dict set predecessor $inst $before
  dict set chain_of $inst $bit
  dict incr chain_length $bit
  dict incr chain_added $bit
  puts $changes [format "scan  %s  on chain %d between %s and %s (%s um), chain now %d" $name $bit \
    [plain_name [$before getName]] [plain_name [$best getName]] [microns $best_distance] [dict get $chain_length $bit]]
}

# chain table of the 1.1 layout with the new lengths, for the scan shift check
set chains_in [open $::env(CHAINS)]
set chain_report [open $reports/scan_chains.rpt w]
foreach line [split [string trimright [read $chains_in] \n] \n] {
  if {[regexp {^([0-9]+)(\s+\S+\s+)([0-9]+)(.*)$} $line -> bit middle length rest]} {
    if {[dict exists $chain_added $bit]} {
      set line [format "%s%s%*d%s" $bit $middle [string length $length] \
        [expr {$length + [dict get $chain_added $bit]}] $rest]
    }
  }
  puts $chain_report $line
}
close $chains_in
close $chain_report

foreach inst $used_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getIoType] eq "INPUT" && [$iterm getNet] eq "NULL"} {
      error "metal ECO: [$inst getName]/[[$iterm getMTerm] getName] is left open"
    }
  }
}

# routes of the new and touched nets
# A net that lost a pin is routed again from scratch. One that only gains pins keeps its wires and
# the router adds the branches, since rerouting the long increment nets whole would move wires in
# the crowded output stage. No cell is added, so there is no antenna diode: a route that breaks an
# antenna rule is reported and stops the stage.
set kept_wires 0
foreach net [dict values $touched_nets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  if {[dict exists $lost_nets [$net getName]]} {
    odb::dbWire_destroy $wire
  } else {
    incr kept_wires
  }
}
puts "metal ECO: [dict size $lost_nets] nets that lost a pin routed anew, $kept_wires nets that gained pins keep their wires"
global_route -end_incremental -congestion_report_file $reports/1_metal_congestion.rpt
detailed_route -output_drc $reports/1_metal_drc.rpt -verbose 1
check_antennas -report_file $reports/1_metal_antenna.rpt

# the cells must stand as they stood
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    error "metal ECO: cell $name was added"
  }
  if {[dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    error "metal ECO: cell $name was resized or moved"
  }
}
if {[dict size $cells_before] != [llength [$block getInsts]]} {
  error "metal ECO: cells were removed"
}

puts $changes "nets routed anew [dict size $touched_nets]"
foreach name [lsort [dict keys $touched_nets]] {
  puts $changes "net  [plain_name $name]"
}
close $changes
puts "metal ECO: [llength $used_cells] spare cells used, [dict size $touched_nets] nets routed anew"

set net_list [open $::env(RESULTS)/1_metal_nets.txt w]
foreach name [lsort [dict keys $touched_nets]] {
  puts $net_list $name
}
close $net_list

write_db $::env(RESULTS)/1_metal.odb
write_def $::env(RESULTS)/1_metal.def

set drc_file [open $reports/1_metal_drc.rpt]
set violations [regexp -all {violation type} [read $drc_file]]
close $drc_file
if {$violations > 0} {
  error "metal ECO: the route left $violations violations, see $reports/1_metal_drc.rpt"
}
