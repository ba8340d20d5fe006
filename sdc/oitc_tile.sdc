# core clock
if {![info exists core_period]} {
  set core_period 909
}
create_clock -name core_clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drivers and loads of the top's buffers
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

# The timing views leave out the clock's driver, which write_timing_model would add to every arc.
if {![info exists writing_views]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]
}

# Port budgets count from the mean clock arrival at the tile's registers, and leave the rest of the
# period to the top. The specification derives each one.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# fragment port: the top's 410 ps plus its wire to the tile's north edge
set fragment_in [get_ports {frag_valid frag_pixel[*] frag_depth[*] frag_rgba[*]}]
set_input_delay -max 470 {*}$outside $fragment_in
set_input_delay -min 0 {*}$outside $fragment_in
set_output_delay -max 470 {*}$outside [get_ports frag_ready]
set_output_delay -min 0 {*}$outside [get_ports frag_ready]

# bank read data: 218 ps clock to output, derate and the straight M4 wire. The earliest data comes
# 196 ps after the bank's clock (218 ps less 10%), and the top keeps each bank's lead over the tile's
# registers under 136 ps at every corner, so the read data never reaches the pin before 60 ps.
set read_data [get_ports {bank0_rdata[*] bank1_rdata[*]}]
set_input_delay -max 300 {*}$outside $read_data
set_input_delay -min 60 {*}$outside $read_data

# bank requests from the tile's edge registers: 600 ps stay for the top's mux and the macro setup
set requests [get_ports {bank*_ce bank*_we bank*_addr[*] bank*_wdata[*]}]
set_output_delay -max 600 {*}$outside $requests
set_output_delay -min 0 {*}$outside $requests

# control from the group's channel registers, registered at the tile edge
set control [get_ports {tile_hold tile_threshold[*]}]
set_input_delay -max 600 {*}$outside $control
set_input_delay -min 0 {*}$outside $control
set_output_delay -max 600 {*}$outside [get_ports tile_idle]
set_output_delay -min 0 {*}$outside [get_ports tile_idle]

# reset: it also reaches frag_ready through one gate, across the tile from the south edge to the north
set_input_delay -max 150 {*}$outside [get_ports rst_n]
set_input_delay -min 0 {*}$outside [get_ports rst_n]

# scan: the top's 3 ns plus its wire in shift mode; at the functional clock, a short budget that
# keeps the scan enable tree fast
set scan_delay [expr {$core_period > 5000 ? 3500 : 300}]
set_input_delay -max $scan_delay {*}$outside [get_ports {scan_en scan_in[*]}]
set_input_delay -min 0 {*}$outside [get_ports {scan_en scan_in[*]}]
set_output_delay -max $scan_delay {*}$outside [get_ports {scan_out[*]}]
set_output_delay -min 0 {*}$outside [get_ports {scan_out[*]}]
