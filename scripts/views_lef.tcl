# the abstract as a chip reads it: the technology LEF, the block's LEF, and a die that places it once
read_lef $::env(TECH_LEF)
read_lef $::env(VIEWS)/linsang_ceq.lef
read_def $::env(PLACEMENT_DEF)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  puts "INST [$inst getName] [$master getName] [$master getType] [$inst getPlacementStatus]\
    [expr {[$master getWidth] / double($units)}] [expr {[$master getHeight] / double($units)}]"
  foreach mterm [$master getMTerms] {
    set layers {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    puts "PIN [$mterm getName] [$mterm getIoType] [$mterm getSigType] [expr {[llength $layers] ? [join [lsort -unique $layers] ,] : "-"}] [llength $layers]"
  }
  set layers {}
  foreach box [$master getObstructions] {
    dict incr layers [[$box getTechLayer] getName]
  }
  dict for {layer count} $layers {
    puts "OBS $layer $count"
  }
}
