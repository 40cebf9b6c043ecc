set views $::env(VIEWS)
read_db $::env(RESULTS)/5_final.odb
set block [ord::get_db_block]

# abstract
write_abstract_lef $views/linsang_ceq.lef

# the supply pins come from the core grid's TopMetal2 pins, so an abstract without them has lost the grid
foreach {net use} {VDD POWER VSS GROUND} {
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL" || [$bterm getSigType] ne $use || ![llength [$bterm getBPins]]} {
    error "views: the final database has no $use pin $net"
  }
}
set lef [open $views/linsang_ceq.lef]
set text [read $lef]
close $lef
foreach {net use} {VDD POWER VSS GROUND} {
  if {![regexp "PIN $net\\s+DIRECTION INOUT ;\\s+USE $use ;" $text]} {
    error "views: the abstract has no $use pin $net"
  }
}

# netlist without the cells that have no signal pin (fill, decap)
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $views/linsang_ceq.v
