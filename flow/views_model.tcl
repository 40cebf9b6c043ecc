set views $::env(VIEWS)
set corner $::env(CORNER)
set mode $::env(MODE)
source [file dirname [info script]]/views_corners.tcl

# one corner a session: with several loaded, the model takes the slow corner's clock-to-output delays at
# the fast one too, which would hide hold misses at the top
foreach library [dict get $views_corners $corner] {
  read_liberty $library
}
read_db $::env(RESULTS)/5_final.odb
read_sdc $views/work/linsang_ceq_${mode}_model.sdc
read_spef $views/linsang_ceq_$corner.spef

write_timing_model -library_name linsang_ceq_${mode}_$corner -cell_name linsang_ceq $views/linsang_ceq_${mode}_$corner.lib
