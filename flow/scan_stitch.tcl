set scan_masters {sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2}

# scan_in and scan_out bits of each clock
set scan_plan {
  clk_core {0 15}
  clk_smp  {16 16}
  clk_cfg  {17 17}
}
set chain_limit 1300
set strip_height 50.0

proc plain_name {name} {
  return [string map {\\ {}} $name]
}

# the port behind a clock pin, and the clock gates on the way
proc clock_source {iterm} {
  set net [$iterm getNet]
  set gates {}
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $gates]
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
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL" && [$inst findITerm GCLK] ne "NULL"} {
      lappend gates [plain_name [$inst getName]]
      set net [$clock_pin getNet]
      continue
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

# late skew groups: accumulators behind the slices' and the CMACs' own gates
set late_groups {
  correlator {g(en)?_slice\[[0-9]+\]\..*u_acc_gate\.}
  cmac       {g(en)?_tile\[[0-9]+\]\..*u_cmac\.u_acc_gate\.}
}

proc skew_group {gates} {
  global late_groups
  foreach gate $gates {
    foreach {group pattern} $late_groups {
      if {[regexp $pattern $gate]} {
        return $group
      }
    }
  }
  return base
}

proc serpentine {flops} {
  global strip_height
  set strip_dbu [ord::microns_to_dbu $strip_height]
  set keyed {}
  foreach flop $flops {
    set box [$flop getBBox]
    set strip [expr {[$box yMin] / $strip_dbu}]
    set x [expr {$strip % 2 ? -[$box xMin] : [$box xMin]}]
    lappend keyed [list $strip $x $flop]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap item $keyed {lindex $item 2}]
}

proc by_name {flops} {
  set keyed [lmap flop $flops {list [$flop getName] $flop}]
  return [lmap item [lsort -dictionary -index 0 $keyed] {lindex $item 1}]
}

proc synchronizer_first_stage {flop} {
  return [regexp {(^|\.)stage1(\[[0-9]+\])?(\$|$)} [plain_name [$flop getName]]]
}

# drop the cells that drove a port before it was rewired
proc remove_dead_driver {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
        return
      }
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dead_driver $input
    }
  }
  odb::dbNet_destroy $net
}

proc stitch_scan_chains {order} {
  global scan_masters scan_plan chain_limit
  set block [ord::get_db_block]

  set domain_flops [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} {
      continue
    }
    set source [clock_source [$inst findITerm CLK]]
    if {$source eq {}} {
      error "scan flop [$inst getName] has no clock port behind it"
    }
    lassign $source clock gates
    if {![dict exists $scan_plan $clock]} {
      error "scan flop [$inst getName] is clocked by $clock, which has no chain"
    }
    dict lappend domain_flops $clock [list [skew_group $gates] $inst]
    [$inst findITerm SCD] disconnect
  }

  set report [open $::env(REPORTS)/scan_chains.rpt w]
  puts $report [format "%-5s %-8s %6s  %-40s %s" chain clock flops "skew groups in order" "last flop"]
  dict for {clock bits} $scan_plan {
    if {![dict exists $domain_flops $clock]} {
      error "no scan flops on $clock"
    }
    set by_group [dict create]
    foreach item [dict get $domain_flops $clock] {
      dict lappend by_group [lindex $item 0] [lindex $item 1]
    }

    # each skew group stays one run of the chain order, so every chain enters and leaves it once
    set ordered {}
    set groups {}
    foreach group [lsort [dict keys $by_group]] {
      if {$group ne "base"} {
        lappend groups $group
      }
    }
    if {[dict exists $by_group base]} {
      lappend groups base
    }
    set flop_group [dict create]
    foreach group $groups {
      set flops [dict get $by_group $group]
      if {$order eq "location"} {
        set flops [serpentine $flops]
      } else {
        set flops [by_name $flops]
      }
      foreach flop $flops {
        lappend ordered $flop
        dict set flop_group $flop $group
      }
    }

    lassign $bits first_bit last_bit
    set chains [expr {$last_bit - $first_bit + 1}]
    set length [expr {([llength $ordered] + $chains - 1) / $chains}]
    for {set c 0} {$c < $chains} {incr c} {
      set bit [expr {$first_bit + $c}]
      set chain [lrange $ordered [expr {$c * $length}] [expr {($c + 1) * $length - 1}]]
      if {[llength $chain] == 0} {
        error "chain $bit on $clock is empty"
      }

      # a chain may not end on a synchronizer's first stage
      set last [expr {[llength $chain] - 1}]
      if {[synchronizer_first_stage [lindex $chain $last]]} {
        set last_group [dict get $flop_group [lindex $chain $last]]
        for {set j [expr {$last - 1}]} {$j >= 0} {incr j -1} {
          set candidate [lindex $chain $j]
          if {![synchronizer_first_stage $candidate] && [dict get $flop_group $candidate] eq $last_group} {
            set chain [lreplace $chain $j $j [lindex $chain $last]]
            set chain [lreplace $chain $last $last $candidate]
            break
          }
        }
        if {[synchronizer_first_stage [lindex $chain $last]]} {
          error "chain $bit on $clock can only end on a synchronizer"
        }
      }

      set scan_in [$block findBTerm "scan_in\[$bit\]"]
      set scan_out [$block findBTerm "scan_out\[$bit\]"]
      if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "scan_in\[$bit\] or scan_out\[$bit\] is not a port"
      }
      set net [$scan_in getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$bit\]"]
        $scan_in connect $net
      }
      set index 0
      foreach flop $chain {
        [$flop findITerm SCD] connect $net
        set q [$flop findITerm Q]
        set net [$q getNet]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block "scan_chain${bit}_link$index"]
          $q connect $net
        }
        incr index
      }
      set old_net [$scan_out getNet]
      if {$old_net ne $net} {
        if {$old_net ne "NULL"} {
          $scan_out disconnect
          remove_dead_driver $old_net
        }
        $scan_out connect $net
      }

      set runs {}
      foreach flop $chain {
        set group [dict get $flop_group $flop]
        if {[lindex $runs end] ne $group} {
          lappend runs $group
        }
      }
      puts $report [format "%-5d %-8s %6d  %-40s %s" $bit $clock [llength $chain] [join $runs ,] \
        [plain_name [[lindex $chain end] getName]]]
      if {[llength $chain] > $chain_limit} {
        puts "scan stitch: chain $bit on $clock holds [llength $chain] flops, over $chain_limit"
      }
    }
  }
  close $report
  puts "scan stitch: chains ordered by $order, see $::env(REPORTS)/scan_chains.rpt"
}
