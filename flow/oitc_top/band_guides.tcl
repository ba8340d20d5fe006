# The reserved M6 bands across the tiles: the procedures of flow/oitc_top/eco_route.tcl that give a net
# crossing a tile its guide in the band nearest its pins, copied so that the closing ECO reads them
# without a change to the ECO route's script, whose stamp holds its content.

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
