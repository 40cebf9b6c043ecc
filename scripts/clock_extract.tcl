set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
set spef $::env(SPEF)
file delete -force $spef

set_thread_count $::env(THREADS)

if {[catch {
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
  read_def $::env(DEF)

  # slow corner
  # the rules hold one nominal model; the slow corner takes every ground and coupling capacitance
  # 12% up and leaves resistance, vias included, at the technology LEF's values
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $rules
  adjust_rc -res_factor 1.0 -cc_factor 1.12 -gndc_factor 1.12

  write_spef $spef.partial
  file rename -force $spef.partial $spef
} message]} {
  puts "clock extraction: $message"
  exit 1
}
exit 0
