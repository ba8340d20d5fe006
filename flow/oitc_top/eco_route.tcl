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

# The top's global route accepts overflow, and its guides may then run across a tile on a layer
# that the tile's abstract obstructs: on top-route-08, group 2's chain_east[209] had its guide on M4
# straight across the tile, and both the route stage and the ECO's route left it shorted to the
# tile's supply, since the detailed router keeps to a net's guide (top-signoff-05; guides-probe-01
# found eleven such nets, all of the chain buses that cross a tile from its west channel to its east
# one). Over a tile the top may use M6 only, in the reserved bands (ROUTE_ECO_BANDS, in the tile's
# coordinates). Every signal net with a guide on M1 to M5 more than a micron inside a tile, or on M6
# there outside the bands, gets a new guide and is routed again: at each pin a column of M1 to M5 from
# the pin's routing cell to the rows of the band nearest the pins, and M6 along that band's rows from
# the westmost pin's column to the eastmost one. So does a net routed again here whose guide enters a
# tile's outline at all, since group 5's chain_east[71], which runs under its tile, kept a spacing
# marker to the tile's outline where its guide cut the tile's corner (top-eco-10). Only a net whose
# pins all lie in the channels beside the tiles, with a whole tile between them, is rewritten.
proc tile_boxes {block} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(TILE_CELL)} continue
    set box [$inst getBBox]
    lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getOrient]]
  }
  if {![llength $boxes]} {
    error "eco_route: no instance of $::env(TILE_CELL) found"
  }
  return $boxes
}
# the reserved bands of a tile, in the die's coordinates
proc tile_bands {tile dbu} {
  lassign $tile name x0 y0 x1 y1 orient
  set bands {}
  foreach {low high} $::env(ROUTE_ECO_BANDS) {
    if {$orient in {R0 MY}} {
      lappend bands [list [expr {$y0 + round($low * $dbu)}] [expr {$y0 + round($high * $dbu)}]]
    } elseif {$orient in {MX R180}} {
      lappend bands [list [expr {$y1 - round($high * $dbu)}] [expr {$y1 - round($low * $dbu)}]]
    } else {
      error "eco_route: tile $name has orientation $orient, whose bands are not horizontal"
    }
  }
  return $bands
}
# the nets with a guide inside a tile, at least margin from its outline, on an obstructed layer
proc tile_crossing_nets {nets tiles dbu margin} {
  set found {}
  foreach net $nets {
    if {[$net isSpecial]} continue
    foreach guide [$net getGuides] {
      set layer [[$guide getLayer] getName]
      if {$layer ni {M1 M2 M3 M4 M5 M6}} continue
      set box [$guide getBox]
      foreach tile $tiles {
        lassign $tile name x0 y0 x1 y1
        if {[$box xMax] <= $x0 + $margin || [$box xMin] >= $x1 - $margin
            || [$box yMax] <= $y0 + $margin || [$box yMin] >= $y1 - $margin} continue
        if {$layer eq "M6"} {
          set inside 0
          foreach band [tile_bands $tile $dbu] {
            lassign $band low high
            if {[$box yMin] >= $low && [$box yMax] <= $high} { set inside 1 }
          }
          if {$inside} continue
        }
        dict set found [$net getName] [list $name $layer]
      }
    }
  }
  return $found
}
# the index of the routing cell that holds coordinate v, from the grid's starts
proc cell_index {starts v} {
  set index 0
  for {set i 0} {$i < [llength $starts]} {incr i} {
    if {[lindex $starts $i] <= $v} { set index $i } else { break }
  }
  return $index
}
proc band_guides {block net tiles dbu} {
  set tech [[ord::get_db] getTech]
  set grid [$block getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set die [$block getDieArea]
  lappend xs [$die xMax]
  lappend ys [$die yMax]
  # each pin's centre
  set pins {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  foreach pin $pins {
    lassign $pin cx cy
    foreach tile $tiles {
      lassign $tile name x0 y0 x1 y1
      if {$cx > $x0 && $cx < $x1} {
        return "a pin inside $name or above or below it"
      }
    }
  }
  # the band nearest the pins' mean height, of the tiles that the pins span
  set mean_y 0
  set west [lindex $pins 0 0]
  set east $west
  foreach pin $pins {
    set mean_y [expr {$mean_y + [lindex $pin 1] / double([llength $pins])}]
    set west [expr {min($west, [lindex $pin 0])}]
    set east [expr {max($east, [lindex $pin 0])}]
  }
  set best {}
  foreach tile $tiles {
    lassign $tile name x0 y0 x1 y1
    if {$x0 < $west || $x1 > $east} continue
    foreach band [tile_bands $tile $dbu] {
      lassign $band low high
      set distance [expr {abs(($low + $high) / 2.0 - $mean_y)}]
      if {![llength $best] || $distance < [lindex $best 0]} { set best [list $distance $low $high] }
    }
  }
  if {![llength $best]} {
    return "no tile wholly between its pins"
  }
  lassign $best -> low high
  # the band's rows: the routing cells wholly inside it
  set first -1
  set last -1
  for {set i 0} {$i < [llength $ys] - 1} {incr i} {
    if {[lindex $ys $i] >= $low && [lindex $ys [expr {$i + 1}]] <= $high} {
      if {$first < 0} { set first $i }
      set last $i
    }
  }
  if {$first < 0} {
    return "no routing cell row inside its band"
  }
  set band_low [lindex $ys $first]
  set band_high [lindex $ys [expr {$last + 1}]]
  foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
  set layers {}
  foreach name {M1 M2 M3 M4 M5 M6} { lappend layers [$tech findLayer $name] }
  set west_column {}
  set east_column {}
  foreach pin $pins {
    lassign $pin cx cy
    set column [cell_index $xs $cx]
    set row [cell_index $ys $cy]
    set px0 [lindex $xs $column]
    set px1 [lindex $xs [expr {$column + 1}]]
    set py0 [lindex $ys $row]
    set py1 [lindex $ys [expr {$row + 1}]]
    set gy0 [expr {min($py0, $band_low)}]
    set gy1 [expr {max($py1, $band_high)}]
    # a pin's column that cuts into a tile moves one cell away from it for the run to the band
    foreach tile $tiles {
      lassign $tile name x0 y0 x1 y1
      if {$px1 <= $x0 || $px0 >= $x1 || $gy1 <= $y0 || $gy0 >= $y1} continue
      set column [expr {$cx < ($x0 + $x1) / 2 ? $column - 1 : $column + 1}]
    }
    set gx0 [lindex $xs $column]
    set gx1 [lindex $xs [expr {$column + 1}]]
    for {set l 0} {$l < 5} {incr l} {
      set layer [lindex $layers $l]
      set above [lindex $layers [expr {$l + 1}]]
      odb::dbGuide_create $net $layer $above [odb::Rect x $gx0 $gy0 $gx1 $gy1] 0
      if {$gx0 != $px0} {
        odb::dbGuide_create $net $layer $above [odb::Rect x [expr {min($gx0, $px0)}] $py0 [expr {max($gx1, $px1)}] $py1] 0
      }
    }
    if {![llength $west_column] || $gx0 < [lindex $west_column 0]} { set west_column [list $gx0 $gx1] }
    if {![llength $east_column] || $gx1 > [lindex $east_column 1]} { set east_column [list $gx0 $gx1] }
  }
  set m6 [lindex $layers 5]
  odb::dbGuide_create $net $m6 $m6 [odb::Rect x [lindex $west_column 0] $band_low [lindex $east_column 1] $band_high] 0
  return [format "M6 band %.3f to %.3f um, %.3f to %.3f um" [expr {$band_low / double($dbu)}] [expr {$band_high / double($dbu)}] \
    [expr {[lindex $west_column 0] / double($dbu)}] [expr {[lindex $east_column 1] / double($dbu)}]]
}
if {[info exists ::env(ROUTE_ECO_BANDS)] && [llength $::env(ROUTE_ECO_BANDS)]} {
  set dbu [$block getDbUnitsPerMicron]
  set tiles [tile_boxes $block]
  set crossing [tile_crossing_nets [$block getNets] $tiles $dbu $dbu]
  set routed_again {}
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL"} { lappend routed_again $net }
  }
  set entering [tile_crossing_nets $routed_again $tiles $dbu 0]
  set rewritten 0
  set kept_guides 0
  set left_as_is {}
  foreach {name where} [dict merge $entering $crossing] {
    set net [$block findNet $name]
    set result [band_guides $block $net $tiles $dbu]
    if {[string match "M6 band*" $result]} {
      incr rewritten
      dict set touched $name 1
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
      puts "eco_route: $name had a guide on [lindex $where 1] inside [lindex $where 0]; new guide on $result"
    } elseif {[dict exists $crossing $name]} {
      dict set left_as_is $name 1
      puts "eco_route: $name has a guide on [lindex $where 1] inside [lindex $where 0], left as it is: $result"
    } else {
      incr kept_guides
    }
  }
  puts "eco_route: [dict size $crossing] nets with a guide across a tile's obstruction, [dict size $entering] routed again with a\
    guide into a tile's outline; $rewritten given a guide in a reserved band and routed again, $kept_guides of the latter keep\
    their guides (a pin in a tile's columns, or no whole tile between their pins)"
  foreach name [dict keys [tile_crossing_nets [$block getNets] $tiles $dbu $dbu]] {
    if {![dict exists $left_as_is $name]} {
      error "eco_route: $name still crosses a tile's obstruction after the rewrite"
    }
  }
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

# fill before routing, as in the route stage, with the ECO's own list, which holds the flavours that
# the repairs may add
filler_placement $::env(ROUTE_ECO_FILL_CELLS)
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
