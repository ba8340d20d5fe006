# Top ECO, last session: the nets that the repair sessions changed are routed again on the guides
# they kept up to date, and every other wire stays. A net counts as changed when any of its pins,
# or the master, place or orientation of any cell on it, differs from the routed database
# (flow/oitc_top/eco_touched.py), so pin swaps and moved cells are caught. With ECO_ROUTE_ALL set,
# every signal net is routed again, as in top-eco-04, at about the route stage's cost.
source flow/common/open.tcl
# The route is the ECO's longest step and runs with nothing beside it, so it has a thread count of its
# own, pinned here as the level's is in its settings.
set_thread_count 12
set block [ord::get_db_block]
set reports $::env(B)/reports

set touched {}
if {!$::env(ECO_ROUTE_ALL)} {
  set file [open $::env(ECO_TOUCHED)]
  foreach name [split [string trim [read $file]] "\n"] { dict set touched $name 1 }
  close $file
}
# The router routes every net that has a guide, over any wire it keeps, so a kept net loses its guide
# (tile-eco-03 overlaid new wires on kept ones and reached 558,138 markers).
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  if {!$::env(ECO_ROUTE_ALL) && ![dict exists $touched [$net getName]]} {
    $net clearGuides
    continue
  }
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
