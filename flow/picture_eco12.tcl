set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_lef $sram_dir/lef/$master.lef
}
read_def $::env(DEF)
set block [ord::get_db_block]

# spare cells that the change uses, from its patch
set patch [open $::env(PATCH)]
set cells {}
foreach line [split [read $patch] \n] {
  set fields [split $line \t]
  if {[lindex $fields 0] eq "cell"} {
    lappend cells [lindex $fields 1]
  }
}
close $patch

# nets that the change routed
set list_file [open $::env(NETS)]
set nets {}
foreach name [split [string trim [read $list_file]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "picture_eco12: no net $name in $::env(DEF)"
  }
  lappend nets [$net getName]
}
close $list_file
if {[llength $cells] == 0 || [llength $nets] == 0} {
  error "picture_eco12: [llength $cells] spare cells and [llength $nets] nets, both are needed"
}

# the box around the used cells, with a margin, for the close view
set x0 {}
foreach name $cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "picture_eco12: no cell $name in $::env(DEF)"
  }
  set box [$inst getBBox]
  if {$x0 eq {}} {
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  }
  set x0 [expr {min($x0, [$box xMin])}]
  set y0 [expr {min($y0, [$box yMin])}]
  set x1 [expr {max($x1, [$box xMax])}]
  set y1 [expr {max($y1, [$box yMax])}]
}
set margin [ord::microns_to_dbu 60]
set ::area [list [ord::dbu_to_microns [expr {$x0 - $margin}]] [ord::dbu_to_microns [expr {$y0 - $margin}]] \
  [ord::dbu_to_microns [expr {$x1 + $margin}]] [ord::dbu_to_microns [expr {$y1 + $margin}]]]
puts "picture_eco12: [llength $cells] spare cells, [llength $nets] nets, close view $::area um"

# highlight and pictures
# Highlights are refused without the GUI, so both run as the script of a GUI session that closes
# when the script ends. Other nets are hidden, because the power grid covers the highlights.
set ::cells $cells
set ::nets $nets
file delete -force $::env(PICTURE) $::env(CLOSE_PICTURE)
gui::show {
  foreach name $::nets {
    gui::highlight_net $name 4
  }
  foreach name $::cells {
    gui::highlight_inst $name 1
  }
  save_image -resolution 2.0 -display_option {{Nets/*} false} $::env(PICTURE)
  save_image -area $::area -resolution 0.1 -display_option {{Nets/*} false} $::env(CLOSE_PICTURE)
} false
foreach picture [list $::env(PICTURE) $::env(CLOSE_PICTURE)] {
  if {![file exists $picture]} {
    error "picture_eco12: no picture written to $picture"
  }
}
