# deliberate test bug: the leaf clock buffers of the chip port registers are swapped for delay
# cells and rerouted, and the damaged database replaces the final one
set results build/pnr/results
if {[info exists ::env(RESULTS)]} {
  set results $::env(RESULTS)
}
set design_db $results/5_final.odb
set ::clock_tree_built 1
source flow/setup.tcl
set block [ord::get_db_block]
set slow [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]

# leaf buffers of the chip port registers
set leaves {}
foreach inst [$block getInsts] {
  if {![string match {u_out_stage.chip_*} [$inst getName]]} {
    continue
  }
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[$clock getNet] getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      dict set leaves [$driver getName] $driver
    }
  }
}
if {![dict size $leaves]} {
  error "no leaf clock buffer drives the chip port registers"
}

# swap, then route the touched nets again
remove_fillers
global_route -start_incremental
dict for {name driver} $leaves {
  puts "slow clock leaf: $name [[$driver getMaster] getName] -> [$slow getName]"
  $driver swapMaster $slow
  foreach iterm [$driver getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
detailed_placement
global_route -end_incremental
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
detailed_route -verbose 0
if {![$block designIsRouted]} {
  error "the damaged database is left unrouted"
}
write_db $results/5_final.odb
