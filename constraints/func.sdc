# clocks
create_clock -name clk_core -period 6.5104 [get_ports clk_core]
create_clock -name clk_smp -period 16.276 [get_ports clk_smp]
create_clock -name clk_cfg -period 26.0417 [get_ports clk_cfg]

set_clock_uncertainty -setup 0.1953 [get_clocks clk_core]
set_clock_uncertainty -setup 0.4883 [get_clocks clk_smp]
set_clock_uncertainty -setup 0.7813 [get_clocks clk_cfg]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# functional mode
# test_mode low selects the synchronized resets and enables the macros
set_case_analysis 0 [get_ports test_mode]
# scan_en low selects the functional data of every scan register and lets the clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

# port drive and load
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set smp [at_mean_arrival clk_smp]
set cfg [at_mean_arrival clk_cfg]

# samples, west edge
set sample_inputs [get_ports {smp_ant0[*] smp_ant1[*] smp_carrier smp_valid}]
set_input_delay {*}$smp -max 7.3 $sample_inputs
set_input_delay {*}$smp -min 0.0 $sample_inputs

# chips, east edge
set chip_outputs [get_ports {chip_i[*] chip_q[*] chip_tag[*] chip_valid}]
set_output_delay {*}$core -max 2.6 $chip_outputs
set_output_delay {*}$core -min 0.0 $chip_outputs
set_input_delay {*}$core -max 2.6 [get_ports chip_ready]
set_input_delay {*}$core -min 0.0 [get_ports chip_ready]

# pilot code write, north edge
set code_inputs [get_ports {pc_data[*] pc_addr[*] pc_strobe}]
set_input_delay {*}$core -max 3.3 $code_inputs
set_input_delay {*}$core -min 0.0 $code_inputs

# register port, north edge
set register_inputs [get_ports {cfg_addr[*] cfg_wdata[*] cfg_write cfg_req}]
set register_outputs [get_ports {cfg_rdata[*] cfg_ack}]
set_input_delay {*}$cfg -max 13.0 $register_inputs
set_input_delay {*}$cfg -min 0.0 $register_inputs
set_output_delay {*}$cfg -max 13.0 $register_outputs
set_output_delay {*}$cfg -min 0.0 $register_outputs

# scan chains
# chains 0 to 15 hold clk_core registers, chain 16 clk_smp and chain 17 clk_cfg.
# the scan ports take the budget of their clock's own interface, so that they stay timed in this mode too.
set core_scan_inputs {}
set core_scan_outputs {}
foreach chain {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {
  lappend core_scan_inputs scan_in\[$chain\]
  lappend core_scan_outputs scan_out\[$chain\]
}
set_input_delay {*}$core -max 2.6 [get_ports $core_scan_inputs]
set_input_delay {*}$core -min 0.0 [get_ports $core_scan_inputs]
set_output_delay {*}$core -max 2.6 [get_ports $core_scan_outputs]
set_output_delay {*}$core -min 0.0 [get_ports $core_scan_outputs]
set_input_delay {*}$smp -max 7.3 [get_ports {scan_in[16]}]
set_input_delay {*}$smp -min 0.0 [get_ports {scan_in[16]}]
set_output_delay {*}$smp -max 7.3 [get_ports {scan_out[16]}]
set_output_delay {*}$smp -min 0.0 [get_ports {scan_out[16]}]
set_input_delay {*}$cfg -max 13.0 [get_ports {scan_in[17]}]
set_input_delay {*}$cfg -min 0.0 [get_ports {scan_in[17]}]
set_output_delay {*}$cfg -max 13.0 [get_ports {scan_out[17]}]
set_output_delay {*}$cfg -min 0.0 [get_ports {scan_out[17]}]

# resets
# each reset port is asserted asynchronously and in this mode reaches only the clear pins of its
# reset synchronizers, so a bound of one clk_core period replaces the recovery check.
set reset_inputs [get_ports {rst_core_n rst_smp_n rst_cfg_n}]
set_max_delay 6.5104 -ignore_clock_latency -from $reset_inputs
# no clock launches a reset, so it has no hold check.
set_false_path -hold -from $reset_inputs

# sample fifo, clk_smp to clk_core
# the write pointer crosses in gray code through two-stage synchronizers and the entries are read only
# behind it, so one clk_core period keeps the pointer bits within one sample of each other.
set_max_delay 6.5104 -ignore_clock_latency -from [get_clocks clk_smp] -to [get_clocks clk_core]
# the two clocks are asynchronous, so hold between them has no meaning.
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks clk_core]

# sample fifo, clk_core to clk_smp
# the read pointer returns in gray code through two-stage synchronizers, so one clk_core period,
# the shorter one, keeps its bits within one update of each other.
set_max_delay 6.5104 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_smp]
# the two clocks are asynchronous, so hold between them has no meaning.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_smp]

# register port, clk_cfg to clk_core
# the request crosses through a two-stage synchronizer and the address and data that it qualifies
# are held until the acknowledge, so one clk_core period bounds them.
set_max_delay 6.5104 -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_core]
# the two clocks are asynchronous, so hold between them has no meaning.
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_core]

# register port, clk_core to clk_cfg
# the acknowledge crosses through a two-stage synchronizer and the read data that it qualifies is
# held until the request falls, so one clk_core period, the shorter one, bounds them.
set_max_delay 6.5104 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_cfg]
# the two clocks are asynchronous, so hold between them has no meaning.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]
