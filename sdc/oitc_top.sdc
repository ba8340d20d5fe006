# Each sign-off mode file sets oitc_mode and oitc_held before it sources this
# file. The flow reads it alone: functional clocks, with scan_en, test_mode and
# mbist_en free.
if {![info exists oitc_mode]} {
  set oitc_mode flow
  set oitc_held {}
}
set shift [expr {$oitc_mode eq "shift"}]

# clocks
set core_period [expr {$shift ? 10000 : 909}]
set fabric_period [expr {$shift ? 10000 : 2500}]
create_clock -name core_clk -period $core_period [get_ports clk]
create_clock -name fabric_clk -period $fabric_period [get_ports hclk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test controls
# Held at the mode's values: scan_en and test_mode select shift and the reset
# bypass, mbist_en starts the memory test after reset.
foreach {port value} $oitc_held {
  set_case_analysis $value [get_ports $port]
}

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the banks have only a typical view: 10% on their delays, and their setup and hold grow by 10%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram7_256x256]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram7_256x256]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fabric_clk]

# core clock: fragment and flush ports
set budget [expr {$shift ? 3000 : 410}]
set_input_delay {*}$core -max $budget [get_ports {frag*_valid frag*_pixel* frag*_depth* frag*_rgba*}]
set_input_delay {*}$core -min 0 [get_ports {frag*_valid frag*_pixel* frag*_depth* frag*_rgba*}]
set_output_delay {*}$core -max $budget [get_ports frag*_ready]
set_output_delay {*}$core -min 0 [get_ports frag*_ready]

set budget [expr {$shift ? 3000 : 455}]
set_input_delay {*}$core -max $budget [get_ports flush_ready]
set_input_delay {*}$core -min 0 [get_ports flush_ready]
set_output_delay {*}$core -max $budget [get_ports {flush_valid flush_data* flush_pixel* flush_last}]
set_output_delay {*}$core -min 0 [get_ports {flush_valid flush_data* flush_pixel* flush_last}]

# core clock: test ports
# Scan chains 0 to 35 shift on the core clock with the test budget of 3 ns.
set budget [expr {$shift ? 3000 : 455}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 36} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max $budget $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max $budget $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_output_delay {*}$core -max $budget [get_ports {mbist_done mbist_fail}]
set_output_delay {*}$core -min 0 [get_ports {mbist_done mbist_fail}]

# fabric clock: AHB-Lite slave and the fabric scan chain
set budget [expr {$shift ? 3000 : 1000}]
set_input_delay {*}$fabric -max $budget [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set_input_delay {*}$fabric -min 0 [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set_output_delay {*}$fabric -max $budget [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_output_delay {*}$fabric -min 0 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]

set budget [expr {$shift ? 3000 : 1000}]
set_input_delay {*}$fabric -max $budget [get_ports {scan_in[36]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[36]}]
set_output_delay {*}$fabric -max $budget [get_ports {scan_out[36]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[36]}]

# scan outputs at speed
# A chain's last flop may stand far from its pin, and the chain carries data
# only while scan_en shifts it, which shift mode times. In the other modes the
# setup paths to the scan outputs are false, and their hold checks stay.
if {!$shift} {
  set_false_path -setup -to [get_ports scan_out*]
}

# between the clocks
# The AHB slave and the register file exchange a request toggle and a response
# toggle through two-flop synchronizers, and address, write data and read data
# stay still while a toggle is in flight. Each reset also reaches the other
# domain through a synchronizer. Every path between the clocks is therefore
# bounded by one core period, clock latency aside, and has no hold check.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]

# resets
# rst_n and hresetn are asserted asynchronously and released through reset
# synchronizers, so their paths to registers are bounded by one core period
# with no hold check. With test_mode high the synchronizers are bypassed and
# the tester drives the resets on the shift clocks.
# Outside shift mode their bound ignores clock latency, so their input delays count from the
# clock's edge and not from a register's arrival, which would add the tree's latency to the path.
set budget [expr {$shift ? 3000 : 0}]
set reset_core [expr {$shift ? $core : [list -clock core_clk]}]
set reset_fabric [expr {$shift ? $fabric : [list -clock fabric_clk]}]
set_input_delay {*}$reset_core -max $budget [get_ports rst_n]
set_input_delay {*}$reset_core -min 0 [get_ports rst_n]
set_input_delay {*}$reset_fabric -max $budget [get_ports hresetn]
set_input_delay {*}$reset_fabric -min 0 [get_ports hresetn]
# hresetn also drives ahb_hreadyout high through one gate while it is asserted.
# That path is bounded like the port's clocked paths, by one fabric period less
# the output budget, counted from the clock's edge, with no hold check.
if {!$shift} {
  set_max_delay -ignore_clock_latency $core_period -from [get_ports {rst_n hresetn}] -to [all_registers]
  set_max_delay -ignore_clock_latency $fabric_period -from [get_ports hresetn] -to [get_ports ahb_hreadyout]
  set_false_path -hold -from [get_ports {rst_n hresetn}]
}

# Where test_mode is free, rst_n also reaches the reset gating of the ready and
# valid outputs through the bypass, which only the tester uses.
if {"test_mode" ni $oitc_held} {
  set_false_path -from [get_ports rst_n] -to [all_outputs]
}

# static controls
# Sign-off holds scan_en, test_mode and mbist_en in every mode. The flow
# leaves them free, so that both scan and functional paths are placed and
# repaired, and bounds their paths to registers by one core period with no
# hold check, since they change only between test phases or in reset. Their
# paths to output ports pass only the reset gating of the ready and valid
# outputs, which carry no transfer while a control changes.
foreach port {scan_en test_mode mbist_en} {
  if {$port ni $oitc_held} {
    set_input_delay -clock core_clk -max 0 [get_ports $port]
    set_input_delay -clock core_clk -min 0 [get_ports $port]
    set_max_delay -ignore_clock_latency $core_period -from [get_ports $port] -to [all_registers]
    set_false_path -hold -from [get_ports $port]
    set_false_path -from [get_ports $port] -to [all_outputs]
  }
}
