# Lists every instance of one stage database with its master, its area and the signal type of
# the net that it drives, for the hold report's comparison between stages.

if {![info exists ::env(DESIGN_DB)] || ![file exists $::env(DESIGN_DB)]} {
  puts "hold cells: DESIGN_DB names no database"
  exit 2
}
if {![info exists ::env(INSTANCE_LIST)]} {
  puts "hold cells: INSTANCE_LIST is not set"
  exit 2
}
read_db $::env(DESIGN_DB)
set block [ord::get_db_block]

set out [open $::env(INSTANCE_LIST) w]
puts $out "# [file tail $::env(DESIGN_DB)]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master isFiller]} {
    set kind filler
  } else {
    set kind cell
  }
  set driven none
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set driven [string tolower [[$iterm getNet] getSigType]]
    }
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  puts $out [format "%s %s %.4f %s %s" [$inst getName] [$master getName] $area $kind $driven]
}
close $out
puts "hold cells: [llength [$block getInsts]] instances of [$block getName] listed"
