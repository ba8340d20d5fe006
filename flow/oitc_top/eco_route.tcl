# Top ECO, last session: every signal net is routed again on the guides that the repair sessions
# kept up to date. A detailed route that keeps the untouched wires stood at 470,704 markers a fifth of
# the way through its first pass (top-eco-03), while the tile's ECO, which routes every net again
# on its guides, ends clean; at the top this costs about as long as the route stage.
source flow/common/open.tcl
# The route is the ECO's longest step and runs with nothing beside it, so it has a thread count of its
# own, pinned here as the level's is in its settings.
set_thread_count 12
set block [ord::get_db_block]
set reports $::env(B)/reports

set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr rerouted
}
puts "eco_route: $rerouted nets routed again"

# fill before routing, as in the route stage
filler_placement $::env(ROUTE_FILL_CELLS)
global_connect
check_placement -verbose

detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1
if {![design_is_routed]} {
  error "eco_route: some nets are not routed"
}
report_design_area
write_db $::env(OUT_DB)
