source flow/common/open_corners.tcl
set base [file rootname $::env(IN_DB)]
set reports $::env(B)/reports
set clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner ${base}_$corner.spef
}
write_sdc -digits 3 $base.sdc

foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $reports/final_paths_$corner.txt
  report_checks -path_delay min -scenes $corner -group_path_count 10 -digits 1 >> $reports/final_paths_$corner.txt
}
report_clock_skew -digits 1 > $reports/final_skew.txt
puts "mean clock arrival [mean_clock_arrival core_clk slow] ps slow, [mean_clock_arrival core_clk fast] ps fast"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
