set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_lef $sram_dir/lef/$master.lef
}
read_def $::env(DEF)

# added cells by kind
set list_file [open $::env(CELLS)]
set names [split [string trim [read $list_file]] "\n"]
close $list_file
if {[llength $names] == 0} {
  error "picture_eco: no added cells in $::env(CELLS)"
}

# Fill and antenna cells that the ECO put into the gaps are left out, because they carry no logic
# and would hide the new cells among thousands of fillers.
set block [ord::get_db_block]
set spare_cells {}
set eco_cells {}
set physical_cells 0
foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "picture_eco: $name is not in $::env(DEF)"
  }
  if {[string match spare_* $name]} {
    lappend spare_cells $name
  } elseif {[[$inst getMaster] getType] in {CORE_SPACER CORE_ANTENNACELL}} {
    incr physical_cells
  } else {
    lappend eco_cells $name
  }
}
if {[llength $spare_cells] == 0 || [llength $eco_cells] == 0} {
  error "picture_eco: [llength $spare_cells] spare and [llength $eco_cells] ECO cells, both kinds are needed"
}
puts "picture_eco: [llength $spare_cells] spare cells, [llength $eco_cells] ECO cells,\
  $physical_cells fill and antenna cells not highlighted"

# highlight and picture
# Highlights are refused without the GUI, so both run as the script of a GUI session that closes
# when the script ends. Every net is hidden, because the power grid covers the highlights.
file delete -force $::env(PICTURE)
gui::show {
  foreach name $::spare_cells {
    gui::highlight_inst $name 1
  }
  foreach name $::eco_cells {
    gui::highlight_inst $name 4
  }
  save_image -resolution 2.0 -display_option {{Nets/*} false} $::env(PICTURE)
} false
if {![file exists $::env(PICTURE)]} {
  error "picture_eco: no picture written to $::env(PICTURE)"
}
