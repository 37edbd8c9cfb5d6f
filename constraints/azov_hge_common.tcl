# Azov-HGE top constraints

# clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name clk_reg -period $reg_period [get_ports clk_reg]
set_clock_uncertainty -setup 30 [get_clocks {clk clk_reg}]
set_clock_uncertainty -hold 10 [get_clocks {clk clk_reg}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The fakeram views are typical only, so their delays get 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_*]

# test pins
set scan_free [expr {[info exists ::env(HGE_SCAN_FREE)] && $::env(HGE_SCAN_FREE)}]
if {!$scan_free} {
  # Scan shift is enabled in the shift mode only.
  set_case_analysis $scan_enable [get_ports scan_en]
  # Test mode, which opens every clock gate and takes the resets from the pins, is set in the shift mode only.
  set_case_analysis $scan_enable [get_ports test_mode]
}

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# The implementation flow leaves scan_en and test_mode free, so that both nets get buffered and the shift paths get hold repair.
if {$scan_free} {
  set_input_delay {*}$core -max [expr {$clk_period / 10}] [get_ports {scan_en test_mode}]
  set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]
  # Both pins change only between shift and capture, so their paths get the shift period here. Hold stays on the launch edge.
  set_multicycle_path -setup 10 -from [get_ports {scan_en test_mode}]
  set_multicycle_path -hold 9 -from [get_ports {scan_en test_mode}]
  # Into the register clock's domain the crossing's maximum delay would judge them from the core registers'
  # mean arrival. Both pins are static in every mode, which the sign-off modes state by case analysis.
  set_false_path -from [get_ports {scan_en test_mode}] -to [get_clocks clk_reg]
}

# ray port
set ray_inputs [get_ports {ray_valid ray_data[*]}]
set_input_delay {*}$core -max 400 $ray_inputs
set_input_delay {*}$core -min 0 $ray_inputs
set_output_delay {*}$core -max 400 [get_ports ray_ready]
set_output_delay {*}$core -min 0 [get_ports ray_ready]

# feature port
set_input_delay {*}$core -max 450 [get_ports feat_ready]
set_input_delay {*}$core -min 0 [get_ports feat_ready]
set feat_outputs [get_ports {feat_valid feat_data[*]}]
set_output_delay {*}$core -max 450 $feat_outputs
set_output_delay {*}$core -min 0 $feat_outputs

# register port, half the clk_reg period
set register [at_mean_arrival clk_reg]
set reg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register -max [expr {$reg_period / 2}] $reg_inputs
set_input_delay {*}$register -min 0 $reg_inputs
set_output_delay {*}$register -max [expr {$reg_period / 2}] $reg_outputs
set_output_delay {*}$register -min 0 $reg_outputs

# scan ports, a tenth of the period
# The last chain holds the clk_reg flip-flops.
set register_chain [expr {[llength [get_ports scan_in*]] - 1}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < $register_chain} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max [expr {$clk_period / 10}] [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max [expr {$clk_period / 10}] [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$register -max [expr {$reg_period / 10}] [get_ports "scan_in\[$register_chain\]"]
set_input_delay {*}$register -min 0 [get_ports "scan_in\[$register_chain\]"]
set_output_delay {*}$register -max [expr {$reg_period / 10}] [get_ports "scan_out\[$register_chain\]"]
set_output_delay {*}$register -min 0 [get_ports "scan_out\[$register_chain\]"]
if {!$scan_enable} {
  # Outside shift every scan input is ignored, because scan_en holds each flop and partition on its functional input. Their setup budget holds in shift only, and their hold check stays.
  set_false_path -setup -from [get_ports scan_in*]
  # Outside shift the scan outputs carry no functional data and the tester does not sample them. Their setup budget holds in shift only, and their hold check stays.
  set_false_path -setup -to [get_ports scan_out*]
}

# asynchronous resets
# A reset is bounded from its pin by the maximum delay below, which ignores clock latency at the capture
# end. Its input delay therefore counts from the clock's edge rather than from the registers' mean arrival,
# which would charge the tree's insertion to the reset path a second time.
set_input_delay -clock clk -max 0 [get_ports rst_n]
set_input_delay -clock clk -min 0 [get_ports rst_n]
set_input_delay -clock clk_reg -max 0 [get_ports rst_reg_n]
set_input_delay -clock clk_reg -min 0 [get_ports rst_reg_n]
# Each reset clears its two-flop synchronizer, so its path to the clear pins is bounded to one core period instead of a cycle of its clock.
set_max_delay -ignore_clock_latency -from [get_ports {rst_n rst_reg_n}] $clk_period
# The synchronizer takes the rising edge of a reset in any phase of its clock, so the reset pins have no hold or removal check.
set_false_path -hold -from [get_ports {rst_n rst_reg_n}]

# register port crossing
# The held address, data and request settle within one core period, before the synchronized request is seen.
set_max_delay -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk] $clk_period
# The request synchronizer takes any phase of clk_reg, so the crossing has no hold check.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk]
# The held acknowledge and read data settle within one core period, before the synchronized acknowledge is seen.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks clk_reg] $clk_period
# The acknowledge synchronizer takes any phase of clk, so the crossing has no hold check.
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_reg]
