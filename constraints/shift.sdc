# clocks
# the tester drives every clock port at 25 MHz, and the three stay asynchronous to each other.
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_smp -period 40.0 [get_ports clk_smp]
create_clock -name clk_cfg -period 40.0 [get_ports clk_cfg]

set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# shift mode
# test_mode high hands every register reset to the reset ports and holds the macros disabled
set_case_analysis 1 [get_ports test_mode]
# scan_en high selects the scan data of every scan register and opens every clock gate
set_case_analysis 1 [get_ports scan_en]

# port drive and load
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set smp [at_mean_arrival clk_smp]
set cfg [at_mean_arrival clk_cfg]

# scan chains
# chains 0 to 15 hold clk_core registers, chain 16 clk_smp and chain 17 clk_cfg.
# the tester applies scan_in and strobes scan_out 10 ns from the edge of the chain's clock.
set core_scan_inputs {}
set core_scan_outputs {}
foreach chain {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {
  lappend core_scan_inputs scan_in\[$chain\]
  lappend core_scan_outputs scan_out\[$chain\]
}
set_input_delay {*}$core -max 10.0 [get_ports $core_scan_inputs]
set_input_delay {*}$core -min 0.0 [get_ports $core_scan_inputs]
set_output_delay {*}$core -max 10.0 [get_ports $core_scan_outputs]
set_output_delay {*}$core -min 0.0 [get_ports $core_scan_outputs]
set_input_delay {*}$smp -max 10.0 [get_ports {scan_in[16]}]
set_input_delay {*}$smp -min 0.0 [get_ports {scan_in[16]}]
set_output_delay {*}$smp -max 10.0 [get_ports {scan_out[16]}]
set_output_delay {*}$smp -min 0.0 [get_ports {scan_out[16]}]
set_input_delay {*}$cfg -max 10.0 [get_ports {scan_in[17]}]
set_input_delay {*}$cfg -min 0.0 [get_ports {scan_in[17]}]
set_output_delay {*}$cfg -max 10.0 [get_ports {scan_out[17]}]
set_output_delay {*}$cfg -min 0.0 [get_ports {scan_out[17]}]

# functional ports
# the tester holds the functional inputs and strobes the functional outputs with the same 10 ns,
# against the clock of each interface.
set sample_inputs [get_ports {smp_ant0[*] smp_ant1[*] smp_carrier smp_valid}]
set_input_delay {*}$smp -max 10.0 $sample_inputs
set_input_delay {*}$smp -min 0.0 $sample_inputs

set chip_outputs [get_ports {chip_i[*] chip_q[*] chip_tag[*] chip_valid}]
set_output_delay {*}$core -max 10.0 $chip_outputs
set_output_delay {*}$core -min 0.0 $chip_outputs
set_input_delay {*}$core -max 10.0 [get_ports chip_ready]
set_input_delay {*}$core -min 0.0 [get_ports chip_ready]

set code_inputs [get_ports {pc_data[*] pc_addr[*] pc_strobe}]
set_input_delay {*}$core -max 10.0 $code_inputs
set_input_delay {*}$core -min 0.0 $code_inputs

set register_inputs [get_ports {cfg_addr[*] cfg_wdata[*] cfg_write cfg_req}]
set register_outputs [get_ports {cfg_rdata[*] cfg_ack}]
set_input_delay {*}$cfg -max 10.0 $register_inputs
set_input_delay {*}$cfg -min 0.0 $register_inputs
set_output_delay {*}$cfg -max 10.0 $register_outputs
set_output_delay {*}$cfg -min 0.0 $register_outputs

# resets
# each reset port is asserted asynchronously and in this mode reaches the clear pin of every register
# of its domains past the synchronizers, so a bound of one shift period replaces the recovery check.
set reset_inputs [get_ports {rst_core_n rst_smp_n rst_cfg_n}]
set_max_delay 40.0 -ignore_clock_latency -from $reset_inputs
# no clock launches a reset, so it has no hold check.
set_false_path -hold -from $reset_inputs

# sample fifo, clk_smp to clk_core
# the functional crossings stay in place while the chains shift, each chain within one clock,
# so one shift period bounds them.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk_smp] -to [get_clocks clk_core]
# the two clocks are asynchronous, so hold between them has no meaning.
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks clk_core]

# sample fifo, clk_core to clk_smp
# the functional crossings stay in place while the chains shift, so one shift period bounds them.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_smp]
# the two clocks are asynchronous, so hold between them has no meaning.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_smp]

# register port, clk_cfg to clk_core
# the functional crossings stay in place while the chains shift, so one shift period bounds them.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_core]
# the two clocks are asynchronous, so hold between them has no meaning.
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_core]

# register port, clk_core to clk_cfg
# the functional crossings stay in place while the chains shift, so one shift period bounds them.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_cfg]
# the two clocks are asynchronous, so hold between them has no meaning.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]
