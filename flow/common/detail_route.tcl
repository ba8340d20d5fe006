source flow/common/open.tcl
set reports $::env(B)/reports

# Every row is filled before routing, decap first: decap added after routing can break spacing to wires.
filler_placement $::env(ROUTE_FILL_CELLS)
global_connect
check_placement -verbose

detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1
if {![design_is_routed]} {
  error "detail_route: some nets are not routed"
}
report_design_area
write_db $::env(OUT_DB)
