source flow/common/open_corners.tcl
source flow/oitc_top/hold_keep.tcl
read_sdc $::env(FLOW_SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tile_cell $::env(TILE_CELL)
set bank_cell $::env(BANK_CELL)

proc master_name {inst} {
  return [[$inst getMaster] getName]
}

proc centre_x {box} {
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# groups west to east: the floorplan places group g's tile g-th from the west, between its banks
set tiles [lsort -command {apply {{a b} { expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]} }}} \
  [lmap inst [$block getInsts] { expr {[master_name $inst] eq $tile_cell ? $inst : [continue]} }]]
set bank_list [lmap inst [$block getInsts] { expr {[master_name $inst] eq $bank_cell ? $inst : [continue]} }]
if {[llength $tiles] != 8 || [llength $bank_list] != 16} { error "cts: [llength $tiles] tiles and [llength $bank_list] banks" }
set banks {}
foreach tile $tiles group {0 1 2 3 4 5 6 7} {
  foreach bank $bank_list {
    if {[[$bank getBBox] xMax] <= [[$tile getBBox] xMin] && [[$tile getBBox] xMin] - [[$bank getBBox] xMax] < 10000} {
      dict set banks $group bank0 $bank
    }
    if {[[$bank getBBox] xMin] >= [[$tile getBBox] xMax] && [[$bank getBBox] xMin] - [[$tile getBBox] xMax] < 10000} {
      dict set banks $group bank1 $bank
    }
  }
}

# Group g owns its west channel, so its region runs from the east edge of the bank before it to the
# east edge of its own east bank. West of group 0's west bank is the control region.
set region_west {}
for {set group 0} {$group < 8} {incr group} {
  if {$group == 0} {
    lappend region_west [[[dict get $banks 0 bank0] getBBox] xMin]
  } else {
    lappend region_west [[[dict get $banks [expr {$group - 1}] bank1] getBBox] xMax]
  }
}

proc region_of {x} {
  set region control
  for {set group 0} {$group < 8} {incr group} {
    if {$x >= [lindex $::region_west $group]} { set region $group }
  }
  return $region
}

# trunk
# The core clock enters at the centre of the south edge. The trunk runs along the rows under the
# macros as a binary tree over the eight groups, with a repeater wherever a branch is longer than
# CTS_TRUNK_SEGMENT_UM, so every group tap sees the same wire and the same buffers. Each tap stands
# under its tile's clock pin. The control region has a branch of its own from the root, with as many
# buffers as a group's and a little more wire, so that its load does not slow the west half.
set trunk_master [[ord::get_db] findMaster $::env(CTS_TRUNK_BUFFER)]
set trunk_y [expr {round($::env(CTS_TRUNK_Y_UM) * $dbu)}]
set segment [expr {round($::env(CTS_TRUNK_SEGMENT_UM) * $dbu)}]
set trunk_buffers {}

proc buffer_at {name master x y input} {
  set inst [odb::dbInst_create $::block $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $::block "${name}_out"]
  $output setSigType CLOCK
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} { $iterm connect $input } else { $iterm connect $output }
  }
  lappend ::trunk_buffers $inst
  return $output
}

# a branch from x0 to x1 on the trunk's row: repeaters, then the branch point's own buffer
proc branch {name from_x to_x input} {
  set length [expr {abs($to_x - $from_x)}]
  set pieces [expr {max(1, int(ceil(double($length) / $::segment)))}]
  set net $input
  for {set piece 1} {$piece < $pieces} {incr piece} {
    set x [expr {$from_x + ($to_x - $from_x) * $piece / $pieces}]
    set net [buffer_at "${name}_repeater$piece" $::trunk_master $x $::trunk_y $net]
  }
  return [buffer_at $name $::trunk_master $to_x $::trunk_y $net]
}

set tile_x [lmap tile $tiles { centre_x [$tile getBBox] }]
set clock_net [[$block findBTerm $::env(CLOCK_PORT)] getNet]
set root_x [expr {([lindex $tile_x 0] + [lindex $tile_x 7]) / 2}]
set root_net [buffer_at clk_trunk_root $trunk_master $root_x $trunk_y $clock_net]
set tap_input {}
set tap_nets {}
foreach half {0 1} {
  set half_x [expr {([lindex $tile_x [expr {4 * $half}]] + [lindex $tile_x [expr {4 * $half + 3}]]) / 2}]
  set half_net [branch clk_trunk_h$half $root_x $half_x $root_net]
  set half_nets($half) $half_net
  foreach pair {0 1} {
    set first [expr {4 * $half + 2 * $pair}]
    set pair_x [expr {([lindex $tile_x $first] + [lindex $tile_x [expr {$first + 1}]]) / 2}]
    set pair_net [branch clk_trunk_h${half}p$pair $half_x $pair_x $half_net]
    foreach group [list $first [expr {$first + 1}]] {
      dict set tap_input $group $pair_net
      dict set tap_nets $group [branch clk_tap_g$group $pair_x [lindex $tile_x $group] $pair_net]
    }
  }
}
set core [$block getCoreArea]
set control_x [expr {([$core xMin] + [lindex $region_west 0]) / 2}]
dict set tap_nets control [branch clk_tap_control $root_x $control_x $root_net]
dict set tap_input control [[[$block findInst clk_tap_control] findITerm A] getNet]

# Beside each tap a feed buffer of the same kind drives the region's clock gates and macro clock
# drivers, so the trunk's last branch carries only two buffers per region and a gate starts level
# with the tap.
set feed_nets {}
dict for {region input} $tap_input {
  set tap [$block findInst [expr {$region eq "control" ? "clk_tap_control" : "clk_tap_g$region"}]]
  set x [expr {[lindex [$tap getLocation] 0] + [$trunk_master getWidth] * 3 / 2}]
  dict set feed_nets $region [buffer_at [expr {$region eq "control" ? "clk_feed_control" : "clk_feed_g$region"}] $trunk_master $x $trunk_y $input]
}
puts "CTS trunk: [llength $trunk_buffers] buffers, root at x [um $root_x], taps at y [um $trunk_y]"

# The trunk's wires are wide and widely spaced. Routed at the default rule, the four 120 um pieces of
# the control region's tap ran on M4 beside signal wires: 26 of their 29.5 fF was coupling, and the
# tap came 52 ps slower at FF than on the wire estimate that the tree is tuned on, so the FIFO slots
# were clocked 91 ps late and hold repair took 2,072 buffers (top-route-06, top-eco-05). Spacing by
# CTS_TRUNK_NDR_SCALE cuts the coupling of every piece. The wires keep the default width: every routing
# layer of the kit is RECTONLY, and a wire of twice the width meets the default vias in shapes that
# are not rectangles, which the router could not clear (top-route-07: 129 Rect Only markers on M5 and
# 18 on M4 stayed from its sixth pass to its thirteenth). The tree builder's own rules on the root
# nets double the spacing only, and routed clean.
create_ndr -name clk_trunk -spacing "*$::env(CTS_TRUNK_NDR_SCALE)"
foreach inst $trunk_buffers {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { assign_ndr -ndr clk_trunk -net [[$iterm getNet] getName] }
  }
}
puts "CTS trunk: [llength $trunk_buffers] nets on the rule clk_trunk"

# late registers
# The registers named by CTS_LATE_REGISTERS hang on a buffer of their own beside the control feed,
# wherever placement put them (a few flush registers stand past the control region's edge), tuned below to CTS_LATE_PS after the mean under the control tap. They are the flush
# output register and the FIFO state that flush_ready reaches: that port's budget counts from the mean
# arrival, and with a 5% derate the launch is taken late and the capture early, so under the tap they
# missed setup by 40.8 ps at SS (top-signoff-01). Sign-off allows port registers up to 45.5 ps from the
# mean.
set late_patterns [expr {[info exists ::env(CTS_LATE_REGISTERS)] ? $::env(CTS_LATE_REGISTERS) : {}}]
set late_net ""
if {[llength $late_patterns]} {
  set late_net [buffer_at clk_late_control $trunk_master \
    [expr {[lindex [[$block findInst clk_feed_control] getLocation] 0] + [$trunk_master getWidth] * 3}] $trunk_y \
    [dict get $feed_nets control]]
}
proc is_late {inst} {
  if {$::late_net eq ""} { return 0 }
  foreach pattern $::late_patterns {
    if {[string match $pattern [$inst getName]]} { return 1 }
  }
  return 0
}

# reset synchronizers
# Each group's synchronizer stands in the row under its tile's reset pin, off the leaf clusters, and
# one hung on a far-sink buffer 50 ps behind its group (top-signoff-03). Its two flops get a buffer of
# their own beside them, fed like a clock gate and tuned below to the mean under the group's tap.
set sync_patterns [expr {[info exists ::env(CTS_SYNC_REGISTERS)] ? $::env(CTS_SYNC_REGISTERS) : {}}]
set sync_nets {}
proc is_sync {inst} {
  foreach pattern $::sync_patterns {
    if {[string match $pattern [$inst getName]]} { return 1 }
  }
  return 0
}

# sinks to their region's tap
# The tiles' and banks' clock pins stay off the tree builder's macro tree, and the clock gates off the
# tap. They hang on the region's feed, so that a gate and its own tree can keep up with the
# registers under the tap, and each is tuned below to the latency it needs.
set tuned {}
set macro_pins {}
set gated_nets {}
set counts {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[lsearch -exact $trunk_buffers $inst] >= 0} continue
  set master [master_name $inst]
  set region [region_of [centre_x [$inst getBBox]]]
  $iterm disconnect
  if {$master eq $tile_cell || $master eq $bank_cell} {
    lappend macro_pins [list $iterm $region]
    continue
  }
  if {[string match ICG* $master]} {
    $iterm connect [dict get $feed_nets $region]
    lappend gated_nets [[$inst findITerm GCLK] getNet]
    dict set tuned [$inst getName] [list gate $region [$iterm getMTerm]]
    continue
  }
  if {$region ne "control" && [is_sync $inst]} {
    if {![dict exists $sync_nets $region]} {
      lassign [$inst getLocation] x y
      set sync_master [[ord::get_db] findMaster $::env(CTS_SINK_BUFFER)]
      dict set sync_nets $region [buffer_at clk_sync_g$region $sync_master [expr {$x - 2 * [$sync_master getWidth]}] $y \
        [dict get $feed_nets $region]]
      dict set tuned clk_sync_g$region [list sync $region]
    }
    $iterm connect [dict get $sync_nets $region]
    dict incr counts "sync $region"
    continue
  }
  if {[is_late $inst]} {
    $iterm connect $late_net
    dict incr counts late
    if {$region ne "control"} { dict incr counts "late outside the control region" }
    continue
  }
  $iterm connect [dict get $tap_nets $region]
  dict incr counts $region
}
if {$late_net ne ""} {
  if {![dict exists $counts late]} { error "cts: no register matches CTS_LATE_REGISTERS" }
  dict set tuned clk_late_control [list late control]
}
dict for {region count} $counts { puts "CTS region $region: $count registers on its tap" }
puts "CTS clock gates: [llength $gated_nets]"

# leaf trees under the taps and the clock gates, and the fabric clock's own tree
set fabric_net [[$block findBTerm hclk] getNet]
set leaf_nets [concat [dict values $tap_nets] $gated_nets [expr {$late_net eq "" ? {} : [list $late_net]}] [list $fabric_net]]
clock_tree_synthesis -clk_nets [join [lmap net $leaf_nets { $net getName }]] \
  -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) -repair_clock_nets \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -no_insertion_delay

# far sinks
# With under 120 registers a tap spread over a group's 145 by 90 um, the tree builder leaves single
# registers on a leaf buffer up to 124 um away, and their clock pins reached 165 ps at the slow
# corner here and 162.8 ps at TT after routing (top-signoff-01), against sign-off's 60 ps. A buffer
# beside each such register mended the slew but left it up to 160 ps behind its neighbours at FF on
# the global route (top-cts-08), which broke hold. Each register clock pin further than
# CTS_SINK_DISTANCE_UM from its leaf buffer therefore moves to the nearest leaf buffer of any tap,
# since the taps are tuned to one latency below; only where none lies that near does it get a buffer
# of its own beside it, shared with other such pins of the same leaf within a quarter of that
# distance.
set sink_master [[ord::get_db] findMaster $::env(CTS_SINK_BUFFER)]
set sink_limit [expr {round($::env(CTS_SINK_DISTANCE_UM) * $dbu)}]
proc is_register {inst} {
  set master [master_name $inst]
  return [expr {[string match *DFF* $master] || [string match SDF* $master]}]
}
set tap_leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![string match *clk_tap_* [$net getName]]} continue
  set driver ""
  set loads 0
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    } elseif {[is_register [$term getInst]]} {
      incr loads
    }
  }
  if {$driver ne "" && $loads && [string match clkbuf* [$driver getName]]} {
    lappend tap_leaves [list $net {*}[$driver getLocation]]
  }
}
set sink_buffers 0
set sink_moves 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { set driver [$term getInst] }
  }
  if {$driver eq "" || ![string match clkbuf* [$driver getName]]} continue
  set on_tap [string match *clk_tap_* [$net getName]]
  lassign [$driver getLocation] driver_x driver_y
  set placed {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} continue
    set inst [$term getInst]
    if {![is_register $inst]} continue
    lassign [$inst getLocation] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) <= $sink_limit} continue
    set nearest ""
    if {$on_tap} {
      set best $sink_limit
      foreach leaf $tap_leaves {
        lassign $leaf leaf_net lx ly
        set distance [expr {abs($x - $lx) + abs($y - $ly)}]
        if {$distance <= $best} {
          set best $distance
          set nearest $leaf_net
        }
      }
    }
    if {$nearest ne ""} {
      incr sink_moves
    } else {
      foreach {buffer_net bx by} $placed {
        if {abs($x - $bx) + abs($y - $by) <= $sink_limit / 4} { set nearest $buffer_net }
      }
      if {$nearest eq ""} {
        incr sink_buffers
        set nearest [buffer_at "clk_sink_$sink_buffers" $sink_master $x $y $net]
        lappend placed $nearest $x $y
      }
    }
    $term disconnect
    $term connect $nearest
  }
}
puts "CTS far sinks: $sink_moves moved to a nearer tap leaf, $sink_buffers buffers"

# tile latency from its views
# The clock tree paths of each view give the earliest and latest latency inside the tile. A view
# written with an ideal clock has a zero minimum and no tree, so its latency is taken as zero.
foreach corner {slow fast} lib [list $::env(TILE_LIB_SLOW) $::env(TILE_LIB_FAST)] {
  set view [open $lib]
  set text [read $view]
  close $view
  set found {}
  foreach kind {min max} {
    set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
    if {[regexp $pattern $text -> value]} {
      dict set found $kind $value
    }
  }
  set latency_at($corner) 0.0
  if {[dict exists $found min] && [dict exists $found max] && [dict get $found min] > 0} {
    set latency_at($corner) [expr {([dict get $found min] + [dict get $found max]) / 2.0}]
  }
  puts "CTS tile latency from [file tail $lib]: [format %.1f $latency_at($corner)] ps ($found)"
}
set tile_latency $latency_at(slow)

# macro clock drivers
set drive_master [[ord::get_db] findMaster $::env(CTS_MACRO_BUFFER)]
set delay_master [[ord::get_db] findMaster $::env(CTS_DELAY_BUFFER)]
# The banks' clock pins lie at the north end of the bank columns, so each group's feed reaches
# them through one buffer above the tile, and the tile's own pin, beside the tap, hangs on the
# trunk like the tap.
set north_nets {}
foreach entry $macro_pins {
  lassign $entry iterm group
  if {[master_name [$iterm getInst]] ne $bank_cell || [dict exists $north_nets $group]} continue
  set box [[lindex $tiles $group] getBBox]
  set y [expr {[$core yMin] + ([$box yMax] - 2 * $dbu - [$core yMin]) / 270 * 270}]
  dict set north_nets $group [buffer_at clk_north_g$group $drive_master [centre_x $box] $y [dict get $feed_nets $group]]
}
foreach entry $macro_pins {
  lassign $entry iterm group
  set inst [$iterm getInst]
  set box [$iterm getBBox]
  set name [expr {[master_name $inst] eq $tile_cell ? "clk_tile_g$group" : "clk_bank_g${group}_[expr {[centre_x $box] < [centre_x [[lindex $tiles $group] getBBox]] ? 0 : 1}]"}]
  set x [centre_x $box]
  set y [expr {[master_name $inst] eq $tile_cell ? [$box yMin] - 2 * $dbu : [$box yMax] - 1 * $dbu}]
  set row_y [expr {([$core yMin] + ($y - [$core yMin]) / 270 * 270)}]
  set source [dict get $feed_nets $group]
  if {[master_name $inst] eq $tile_cell} {
    set source [dict get $tap_input $group]
  } elseif {[dict exists $north_nets $group]} {
    set source [dict get $north_nets $group]
  }
  set net [buffer_at $name $drive_master $x $row_y $source]
  $iterm connect $net
  dict set tuned $name [list [expr {[master_name $inst] eq $tile_cell ? "tile" : "bank"}] $group [$iterm getMTerm] $iterm]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Arrivals are the slow corner's, in ps. Balanced on the mean of both corners instead, the tree
# needed 9,592 hold buffers and still missed hold, against 3,426 balanced at the slow corner.
proc arrival {pin_name} {
  sta::worst_slack_cmd max
  set pin [get_pins $pin_name]
  set vertex [lindex [$pin vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise]
  return [expr {[dict get $times core_clk slow] * 1e12}]
}

proc arrival_at {pin_name corner} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [[get_pins $pin_name] vertices] 0] rise]
  return [expr {[dict get $times core_clk $corner] * 1e12}]
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# the clock gate or tap above each register, found once through the leaf buffers
proc tree_root {net} {
  if {[info exists ::root_of($net)]} { return $::root_of($net) }
  set root tap
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match ICG* [master_name $inst]] || [string match clk_late* [$inst getName]] || [string match clk_sync* [$inst getName]]} {
      set root [$inst getName]
    } elseif {![string match clk_tap* [$inst getName]]} {
      set root [tree_root [[$inst findITerm A] getNet]]
    }
  }
  set ::root_of($net) $root
  return $root
}

set registers {}
foreach pin [sta::all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[master_name $inst] in [list $tile_cell $bank_cell]} continue
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL" || [tree_root $net] eq "" || [$net getName] eq "hclk"} continue
  lappend registers [list $pin [region_of [centre_x [$inst getBBox]]] [tree_root $net]]
}

# mean arrival of the registers under each region's tap and under each clock gate
proc tree_means {} {
  sta::worst_slack_cmd max
  set sums {}
  foreach entry $::registers {
    lassign $entry pin region root
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $times core_clk slow]} continue
    set time [expr {[dict get $times core_clk slow] * 1e12}]
    if {$root eq "tap"} {
      dict lappend sums $region $time
    } elseif {[string match clk_late* $root] || [string match clk_sync* $root]} {
      dict lappend sums $root $time
    } else {
      dict lappend sums $root $time
      dict lappend sums "gated $region" $time
    }
  }
  return [dict map {key values} $sums { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }]
}

proc input_of {name kind} {
  set inst [$::block findInst $name]
  return [$inst findITerm [expr {$kind eq "gate" ? "CLK" : "A"}]]
}

# First every tap is delayed to the latest mean of any region's gated registers, so that all regions
# meet one latency. Then each clock gate is tuned so that its registers meet the mean under its tap,
# the late registers so that they come CTS_LATE_PS after it, each tile's clock pin so that its
# registers meet that mean too, and last each bank
# CTS_BANK_AHEAD_PS ahead of its tile's registers. An early one gets delay buffers in front of it, a
# late one loses them, and all are measured again after each round.
dict for {region net} $tap_nets {
  set driver [lindex [lmap term [$net getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }] 0]
  dict set tuned [[$driver getInst] getName] [list tap $region]
}
set delay_count 0
set phase tap
set step $::env(CTS_DELAY_STEP_PS)
# Each round is measured on legal places: legalized only after the last round, the delay buffers of
# the taps at both ends of the trunk moved far enough to put those taps 50 ps late (top-cts-11).
set_placement_padding -global -left 1 -right 1
# A phase ends when nothing changes or after six rounds: with legal places measured each round, a
# few gates swing by one delay buffer between rounds and held the bank phase off (top-cts-12).
set phase_rounds 0
for {set round 1} {$round <= 20} {incr round} {
  global_connect
  detailed_placement
  estimate_parasitics -placement
  set means [tree_means]
  puts "CTS round $round phase $phase: [dict size $means] means, gated [lmap key [dict keys $means] { expr {[string match gated* $key] ? $key : [continue]} }]"
  set changed 0
  dict for {name entry} $tuned {
    lassign $entry kind group
    if {$kind ni $phase} continue
    switch $kind {
      tap {
        set now [dict get $means $group]
        set target [tcl::mathfunc::max {*}[dict values [dict filter $means key "gated *"]]]
      }
      gate - sync {
        set now [dict get $means $name]
        set target [dict get $means $group]
      }
      late {
        set now [dict get $means $name]
        set target [expr {[dict get $means $group] + $::env(CTS_LATE_PS)}]
      }
      tile {
        set now [arrival "[[lindex $tiles $group] getName]/clk"]
        set target [expr {[dict get $means $group] - $tile_latency}]
      }
      bank {
        set corner $::env(CTS_BANK_CORNER)
        set now [arrival_at [iterm_name [lindex $entry 3]] $corner]
        set target [expr {[arrival_at "[[lindex $tiles $group] getName]/clk" $corner] + $latency_at($corner) - $::env(CTS_BANK_AHEAD_PS)}]
      }
    }
    set steps [expr {int(round(($target - $now) / ($kind eq "bank" ? $::env(CTS_BANK_STEP_PS) : $step)))}]
    puts [format "CTS round %d %-48s arrival %6.1f target %6.1f ps" $round $name $now $target]
    set tolerance [expr {$kind eq "bank" ? $::env(CTS_BANK_TOLERANCE_PS) : $::env(CTS_TOLERANCE_PS)}]
    if {abs($target - $now) <= $tolerance || $steps == 0} continue
    set input [input_of $name $kind]
    set inst [$input getInst]
    if {$steps > 0} {
      # early: delay buffers between the source net and the input
      set net [$input getNet]
      lassign [$inst getLocation] x y
      for {set count 0} {$count < $steps} {incr count} {
        incr delay_count
        set net [buffer_at "clk_delay_$delay_count" $delay_master [expr {$x - ($count + 1) * 600}] $y $net]
      }
      $input disconnect
      $input connect $net
      set changed 1
    } else {
      # late: take out its own delay buffers; a move up the trunk would hang a long wire on it
      for {set count 0} {$count < -$steps} {incr count} {
        set source_driver ""
        foreach term [[$input getNet] getITerms] {
          if {[$term isOutputSignal]} { set source_driver [$term getInst] }
        }
        if {$source_driver eq "" || ![string match clk_delay_* [$source_driver getName]]} break
        set earlier [[$source_driver findITerm A] getNet]
        $input disconnect
        $input connect $earlier
        set changed 1
        if {[llength [[[$source_driver findITerm Y] getNet] getITerms]] == 1} { odb::dbInst_destroy $source_driver }
      }
    }
  }
  incr phase_rounds
  if {!$changed || $phase_rounds >= 6} {
    set phase_rounds 0
    switch $phase {
      tap { set phase {gate tile late sync} }
      bank { break }
      default { set phase bank }
    }
  }
}

# leftover empty nets of removed delay buffers
foreach net [$block getNets] {
  if {[string match clk_delay_*_out [$net getName]] && [llength [$net getITerms]] == 0} { odb::dbNet_destroy $net }
}

# legal placement of the trunk, the macro drivers and the leaf buffers
global_connect
set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement

# the built tree
set reports $::env(B)/reports
set means [tree_means]
set report [open $reports/cts_tree.txt w]
puts $report "mean register arrival under each tap and clock gate, slow corner (ps)"
dict for {key mean} $means { puts $report [format "  %-48s %6.1f" $key $mean] }
puts $report "tile latency from its views: slow [format %.1f $latency_at(slow)] ps, fast [format %.1f $latency_at(fast)] ps"
puts $report "macro clock pins: arrival, tile registers and bank lead (ps)"
for {set group 0} {$group < 8} {incr group} {
  set tile_pin "[[lindex $tiles $group] getName]/clk"
  set tile_registers [expr {[arrival $tile_pin] + $tile_latency}]
  puts $report [format "  group %d tile pin %6.1f tile registers %6.1f group mean %6.1f" $group [arrival $tile_pin] $tile_registers [dict get $means $group]]
  foreach side {bank0 bank1} {
    set bank_pin "[[dict get $banks $group $side] getName]/clk"
    set bank [arrival $bank_pin]
    set lead {}
    foreach corner {slow fast} {
      lappend lead [expr {[arrival_at $tile_pin $corner] + $latency_at($corner) - [arrival_at $bank_pin $corner]}]
    }
    puts $report [format "  group %d %s pin %6.1f ahead of the tile registers by %5.1f (slow %5.1f, fast %5.1f)" $group $side $bank [expr {$tile_registers - $bank}] {*}$lead]
  }
}
close $report
puts "CTS delay buffers: $delay_count"
report_clock_skew -digits 1 > $reports/cts_skew.txt

# Port budgets count from the mean clock arrival at the registers, which exists only now: the SDC is
# read again with the tree marked as built.
set clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Setup and hold at both corners, setup first and again after hold: repaired together, the hold
# buffers went onto setup-critical paths (worst setup -517 ps against -158 ps in this order). The
# hold buffers fill the control region, so the legalizer may move cells into the strips.
# Synthesis leaves one tie cell a constant, so the reset synchronizers' tied pins across the die
# share one net with a slew of 3.6 ns; each load gets a tie cell of its own.
foreach tie [list $::env(TIE_HI) $::env(TIE_LO)] {
  repair_tie_fanout -separation 1 [join $tie /]
}
estimate_parasitics -placement
# Routed wires between groups detour over the banks and tiles on M6 and M7, which placement's estimate
# does not see: 35 pins, scan inputs of the BIST fail mask, reached 464 ps against 320 at SS after
# routing (top-signoff-01). Slew and capacitance are repaired here with a margin.
repair_design -slew_margin $::env(CTS_SLEW_MARGIN_PCT) -cap_margin $::env(CTS_SLEW_MARGIN_PCT)
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN_PS)
repair_hold_keeping -hold_margin $::env(CTS_HOLD_MARGIN_PS)
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN_PS)
detailed_placement -max_displacement {1000 200}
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
