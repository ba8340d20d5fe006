# Top ECO, last session: the router routes again the nets that the repair sessions changed, and every
# other net keeps its wires and its guide. A net counts as changed when any of its pins, or the master,
# place or orientation of any cell on it, differs from the routed database (flow/oitc_top/eco_touched.py),
# so pin swaps and moved cells are caught. The global router's incremental session in each repair
# session has already given each changed net a new guide.
#
# The detailed router reads the kept wires as the nets' initial routing. Its first three passes then
# route only the nets that have none, and from the fourth it repairs markers as usual, ripping up
# kept nets near a marker and routing them again on their guides. An earlier version took the guides
# off the kept nets so that the router would leave them alone; on the tile's routed database that
# stalled at 61 to 70 markers, since a kept net beside a marker could not be routed again
# (tile-ecoroute-probe-01 to 03), while with every guide kept the same edit came down to 3 markers by
# the fourth pass (tile-ecoroute-probe-04). With ECO_ROUTE_ALL set, every signal net is routed again,
# as in top-eco-04, at about the route stage's cost.
source flow/common/open.tcl
# The route is the ECO's longest step and runs with nothing beside it, so it has a thread count of its
# own, pinned here as the level's is in its settings.
set_thread_count 12
set block [ord::get_db_block]
set reports $::env(B)/reports

set touched {}
if {!$::env(ECO_ROUTE_ALL)} {
  set file [open $::env(ECO_TOUCHED)]
  foreach line [split [string trim [read $file]] "\n"] {
    if {$line ne ""} { dict set touched $line 1 }
  }
  close $file
}

set changed 0
set kept 0
set unguided {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {$::env(ECO_ROUTE_ALL) || [dict exists $touched [$net getName]]} {
    incr changed
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    if {[llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unguided [$net getName]
    }
  } elseif {[$net getWire] ne "NULL"} {
    incr kept
  }
}
puts "eco_route: $changed nets routed again, $kept nets keep their wires"
# A net without a guide cannot be routed: the repair sessions' global router must have given one to
# every changed net.
if {[llength $unguided]} {
  error "eco_route: [llength $unguided] changed nets have no guide, first [lrange $unguided 0 9]"
}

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
