source flow/common/open_corners.tcl
set clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set reports $::env(B)/reports

# Reserved bands of a layer must already be routing obstructions, so that no signal wire of this level
# lands on tracks that the level above owns.
if {[info exists ::env(GRID_RESERVED_M6)]} {
  set block [ord::get_db_block]
  foreach {low high} $::env(GRID_RESERVED_M6) {
    set found 0
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[[$box getTechLayer] getName] eq "M6" && [$box yMin] == [ord::microns_to_dbu $low] && [$box yMax] == [ord::microns_to_dbu $high]} {
        set found 1
      }
    }
    if {!$found} { error "global_route: the reserved M6 band $low to $high um has no routing obstruction" }
  }
}

set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
# a level may add arguments, such as -allow_congestion where detailed routing is left to clear overflow
set global_args [expr {[info exists ::env(ROUTE_GLOBAL_ARGS)] ? $::env(ROUTE_GLOBAL_ARGS) : ""}]
global_route -congestion_report_file $reports/grt_congestion.rpt -verbose {*}$global_args
set incremental_args [lsearch -all -inline $global_args -allow_congestion]
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# repair on global-route parasitics, both corners
set_placement_padding -global -left 1 -right 1
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental {*}$incremental_args
estimate_parasitics -global_routing
# a level without margins of its own for this stage repairs to its tree's
foreach kind {SETUP HOLD} {
  set margin($kind) [expr {[info exists ::env(ROUTE_${kind}_MARGIN_PS)] ? $::env(ROUTE_${kind}_MARGIN_PS) : $::env(CTS_${kind}_MARGIN_PS)}]
}
# a level may name the repairs it wants here; the default is setup and hold
set repairs [expr {[info exists ::env(ROUTE_REPAIRS)] ? $::env(ROUTE_REPAIRS) : "setup hold"}]
if {[llength $repairs]} {
  repair_timing {*}[lmap kind $repairs { string cat - $kind }] -setup_margin $margin(SETUP) -hold_margin $margin(HOLD)
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt_congestion_repaired.rpt {*}$incremental_args
check_placement -verbose
global_connect
estimate_parasitics -global_routing

foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $reports/grt_paths_$corner.txt
  report_checks -path_delay min -scenes $corner -group_path_count 10 -digits 1 >> $reports/grt_paths_$corner.txt
}
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
write_db $::env(OUT_DB)
