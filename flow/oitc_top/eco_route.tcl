# Top ECO, last session: the router routes again the nets that the repair sessions changed, and every
# other net keeps its wires and its guide. A net counts as changed when any of its pins, or the master,
# place or orientation of any cell on it, differs from the routed database (flow/oitc_top/eco_touched.py),
# so pin swaps and moved cells are caught. The global router's incremental session in each repair
# session has already given each changed net a new guide.
#
# The detailed router reads the kept wires as the nets' initial routing. Its first passes then route
# only the nets that have none (on the tile three; at the top top-eco-07 stopped twelve seconds into
# its third, as described below), and later it repairs markers as usual, ripping up
# kept nets near a marker and routing them again on their guides. An earlier version took the guides
# off the kept nets so that the router would leave them alone; on the tile's routed database that
# stalled at 61 to 70 markers, since a kept net beside a marker could not be routed again
# (tile-ecoroute-probe-01 to 03), while with every guide kept the same edit came down to 3 markers by
# the fourth pass (tile-ecoroute-probe-04). With ROUTE_ECO_ALL set, every signal net is routed again,
# as in top-eco-04, at about the route stage's cost.
source flow/common/open.tcl
# The route is the ECO's longest step and runs with nothing beside it, so it has a thread count of its
# own, pinned here as the level's is in its settings.
set_thread_count 12
set block [ord::get_db_block]
set reports $::env(B)/reports

set touched {}
if {!$::env(ROUTE_ECO_ALL)} {
  set file [open $::env(ECO_TOUCHED)]
  foreach line [split [string trim [read $file]] "\n"] {
    if {$line ne ""} { dict set touched $line 1 }
  }
  close $file
}

# The router can stop in a later pass with DRT-1231 (a pin without an access point) on a kept net
# that it ripped up beside a marker: top-eco-07 stopped so at the start of its third pass, on the scan
# enable pin of a register whose data input the repair had buffered, after 55 minutes. A standalone
# pin access run on the same database gave that pin an access point, so the cause lies in the
# incremental route itself, not in the pin's place. The remedy here is to route
# those nets again too. With ROUTE_ECO_NEIGHBOURS set, every signal net of every standard cell on a
# changed net is routed again (clock nets included), so that no cell is left with pins on both kept
# and new wires.
if {!$::env(ROUTE_ECO_ALL) && $::env(ROUTE_ECO_NEIGHBOURS)} {
  set neighbours {}
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} continue
      foreach other [$inst getITerms] {
        set onet [$other getNet]
        if {$onet eq "NULL" || [$onet isSpecial] || [dict exists $touched [$onet getName]]} continue
        dict set neighbours [$onet getName] 1
      }
    }
  }
  puts "eco_route: [dict size $neighbours] nets of the changed nets' cells are routed again too"
  set touched [dict merge $touched $neighbours]
}

# The two DRT-1231 stops at the top (top-eco-07, top-eco-08) were both on kept nets whose wire holds a
# segment that ends with no extension exactly on a global-routing cell boundary (cells of 0.570 um), a
# few nm short of the pin's access point: _08586_ at x = 17.100 um with its access point at 17.109 um,
# net6411 at 575.700 um, 21 nm short. The likely mechanism, read from the router's source: a worker of a
# later pass whose box ends on that boundary finds the pin through the segment's end, but none of the
# pin's access points inside its box. Of the 41,289 nets kept in top-eco-08, 532 have such an end (most
# of them at one SRAM's pins in group 6), both stopped nets among them. With ROUTE_ECO_SPLIT_ENDS set
# they are routed again too.
# kept nets whose wire has a segment that ends, with no extension, on a global-routing cell boundary
# that the segment crosses
proc split_end_nets {block} {
  set grid [$block getGCellGrid]
  foreach x [$grid getGridX] { dict set onx $x 1 }
  foreach y [$grid getGridY] { dict set ony $y 1 }
  set found {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set dec [odb::dbWireDecoder]
    $dec begin $wire
    set hit 0
    set prev {}
    while {!$hit} {
      set op [$dec next]
      if {$op == $odb::dbWireDecoder_END_DECODE} break
      if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT
          || $op == $odb::dbWireDecoder_VWIRE} {
        set prev {}
        continue
      }
      if {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
        set prev {}
        continue
      }
      if {$op == $odb::dbWireDecoder_POINT} {
        lassign [$dec getPoint] x y
        set ext -1
      } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
        lassign [$dec getPoint_ext] x y ext
      } else {
        continue
      }
      if {[llength $prev]} {
        lassign $prev px py pext
        if {$py == $y && $px != $x} {
          if {($ext == 0 && [dict exists $onx $x]) || ($pext == 0 && [dict exists $onx $px])} { set hit 1 }
        } elseif {$px == $x && $py != $y} {
          if {($ext == 0 && [dict exists $ony $y]) || ($pext == 0 && [dict exists $ony $py])} { set hit 1 }
        }
      }
      set prev [list $x $y $ext]
    }
    if {$hit} { lappend found [$net getName] }
  }
  return $found
}
if {!$::env(ROUTE_ECO_ALL) && $::env(ROUTE_ECO_SPLIT_ENDS)} {
  set split [split_end_nets $block]
  set added 0
  foreach name $split {
    if {![dict exists $touched $name]} {
      dict set touched $name 1
      incr added
    }
  }
  puts "eco_route: [llength $split] kept nets end a segment on a routing cell boundary, $added more are routed again"
}

# The routed database's own markers lie on kept nets (top-route-08: two shorts of group 2's
# chain_east[209] with VDD on M6, two spacing markers of chain_east nets at tiles' outlines), which
# the router would otherwise keep as they are. With ROUTE_ECO_DRC_REPORT naming the route stage's
# marker report, every signal net named in it is routed again too.
if {!$::env(ROUTE_ECO_ALL) && [info exists ::env(ROUTE_ECO_DRC_REPORT)] && $::env(ROUTE_ECO_DRC_REPORT) ne ""} {
  set file [open $::env(ROUTE_ECO_DRC_REPORT)]
  set text [read $file]
  close $file
  set markers [regexp -all {violation type:} $text]
  set named {}
  foreach {-> name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco_route: the marker report names net $name, which the database does not hold"
    }
    if {![$net isSpecial]} { dict set named $name 1 }
  }
  set added 0
  foreach name [dict keys $named] {
    if {![dict exists $touched $name]} {
      dict set touched $name 1
      incr added
    }
  }
  puts "eco_route: the routed database's $markers markers name [dict size $named] signal nets, $added more are routed again"
}

set changed 0
set kept 0
set unguided {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {$::env(ROUTE_ECO_ALL) || [dict exists $touched [$net getName]]} {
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

# If the router still stops on a pin without an access point, that pin's cell's nets lose their wires
# and the route runs again, at most ROUTE_ECO_RETRIES times. The router's output of each attempt goes to
# a log of its own (logs/eco_route_N.log), which names the pin; a stop that is not DRT-1231, or one
# more than the retries allow, fails the stage.
for {set attempt 1} {1} {incr attempt} {
  set attempt_log $::env(B)/logs/eco_route_$attempt.log
  utl::redirectFileBegin $attempt_log
  set failed [catch {
    detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1
  } message]
  utl::redirectFileEnd
  if {!$failed} {
    puts "eco_route: attempt $attempt routed (router log $attempt_log)"
    break
  }
  set file [open $attempt_log]
  set text [read $file]
  close $file
  if {$message ne "DRT-1231" || ![regexp {Pin (\S+) does not have access point} $text -> pin]} {
    error "eco_route: attempt $attempt stopped with $message (router log $attempt_log)"
  }
  if {$attempt > $::env(ROUTE_ECO_RETRIES)} {
    error "eco_route: attempt $attempt stopped on $pin without an access point, and no retry is left"
  }
  set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco_route: attempt $attempt stopped on $pin, and there is no cell $inst_name"
  }
  set cleared 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  puts "eco_route: attempt $attempt stopped on $pin without an access point; $cleared nets of its cell lose their wires"
}
if {![design_is_routed]} {
  error "eco_route: some nets are not routed"
}
report_design_area
write_db $::env(OUT_DB)
