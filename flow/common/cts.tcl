source flow/common/open_corners.tcl
read_sdc $::env(FLOW_SDC)
set reports $::env(B)/reports

# tree on the registers, through the clock gates
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -apply_ndr none \
  -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER)
set_placement_padding -global -left 1 -right 1
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1 > $reports/cts_skew.txt

# Port budgets count from the mean clock arrival at the registers, which exists only now: the SDC is
# read again with the tree marked as built, and the parasitics again for its loads.
set clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# setup and hold at both corners
repair_design
repair_timing -setup -hold -setup_margin $::env(CTS_SETUP_MARGIN_PS) -hold_margin $::env(CTS_HOLD_MARGIN_PS)
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $reports/cts_paths_$corner.txt
  report_checks -path_delay min -scenes $corner -group_path_count 10 -digits 1 >> $reports/cts_paths_$corner.txt
}
report_clock_skew -digits 1 >> $reports/cts_skew.txt
puts "mean clock arrival [mean_clock_arrival core_clk slow] ps slow, [mean_clock_arrival core_clk fast] ps fast"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
write_db $::env(OUT_DB)
