# Top ECO, first session: repairs in the functional mode on the routed database's own extraction.
# The shared ECO repairs with the flow's constraints, which leave scan_en, test_mode and mbist_en free
# and bound the resets by max_delay: at the top that made 1,752 scan enable pins of the FIFO and the
# resets' paths look like setup misses that sign-off never times (top-eco-03). Here sign-off's own
# functional constraints are read, at the slow and fast corners, and the routed top is repaired in
# this order:
#   1. clock nets whose sinks' slew is over ECO_CLOCK_SLEW_PS at the slow corner: the driver is sized
#      up, and sinks that stay over get a buffer of their own beside them (sign-off's clock-pin slew
#      limit is 60 ps at TT, and the slow corner's slew is about 1.16 times the typical one there)
#   2. nets over the slew and capacitance limits (repair_design, with margins)
#   3. setup by sizing, threshold swaps and pin swaps only (ECO_REPAIR_ARGS): buffer removal crashed
#      and rebuffering stopped on the routed top (top-eco-01, top-eco-02)
#   4. hold with a margin (ECO_HOLD_MARGIN_PS)
# Only new and resized cells move when they are legalized. The global router follows the changes, and
# every signal net is routed again on the guides in the ECO's route session.
source flow/common/open_corners.tcl
source flow/oitc_top/hold_keep.tcl
set block [ord::get_db_block]
set reports $::env(B)/reports

# the routed database's extraction, made in a session of its own (flow/oitc_top/eco_extract.tcl),
# since extracting here would change the kept nets' wires that this session writes
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_EXTRACTED)
}
# The port budgets count from the register nearest the mean clock arrival, which the SDC finds when it
# is read, so the parasitics come first.
set clock_tree_built 1
read_sdc $::env(ECO_FUNC_SDC)
set_propagated_clock [all_clocks]

proc eco_summary {label} {
  puts "eco_func: $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_tns -min -digits 1
}
eco_summary before
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 20 -endpoint_path_count 1 -digits 1 -format end \
    > $reports/eco_func_before_$corner.txt
  report_checks -path_delay min -scenes $corner -group_path_count 20 -endpoint_path_count 1 -digits 1 -format end \
    >> $reports/eco_func_before_$corner.txt
}

# each cell's master and place before the repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
remove_fillers
# The global router follows every change from here on, so that the route session has a guide for
# each new or changed net and keeps the guides of the others.
set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# 1. clock-pin slew
# slews are read in the Liberty's unit, ps
set slew_limit $::env(ECO_CLOCK_SLEW_PS)
proc clock_sinks_over {limit} {
  set over {}
  foreach pin [sta::all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $limit} continue
    dict lappend over [get_full_name [get_nets -of_objects $pin]] $pin
  }
  return $over
}
set largest $::env(ECO_CLOCK_BUFFER)
set sized 0
dict for {net pins} [clock_sinks_over $slew_limit] {
  foreach driver [get_pins -of_objects [get_nets $net] -filter "direction==output"] {
    set cell [get_cells -of_objects $driver]
    if {[get_property $cell ref_name] ne $largest} {
      puts "eco_func: clock net $net, [llength $pins] sinks over the limit: [get_full_name $cell] [get_property $cell ref_name] to $largest"
      replace_cell $cell $largest
      incr sized
    }
  }
}
set split 0
set sink_buffer $::env(ECO_CLOCK_SINK_BUFFER)
set group_size $::env(ECO_CLOCK_SINK_GROUP)
set dbu [$block getDbUnitsPerMicron]
dict for {net pins} [clock_sinks_over $slew_limit] {
  # the sinks that stay over, west to east, in groups of at most ECO_CLOCK_SINK_GROUP, each group
  # with a buffer at its centre
  set placed {}
  foreach pin $pins {
    set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
    lappend placed [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $pin]
  }
  set placed [lsort -real -index 0 $placed]
  for {set first 0} {$first < [llength $placed]} {incr first $group_size} {
    set group [lrange $placed $first [expr {$first + $group_size - 1}]]
    set x 0; set y 0
    foreach sink $group {
      set x [expr {$x + [lindex $sink 0] / [llength $group]}]
      set y [expr {$y + [lindex $sink 1] / [llength $group]}]
    }
    incr split
    puts "eco_func: clock net $net, [llength $group] sinks still over the limit: a $sink_buffer at [format {%.2f %.2f} $x $y] um"
    insert_buffer -buffer_cell $sink_buffer -net $net -load_pins [lmap sink $group { lindex $sink 2 }] \
      -location [list $x $y] -buffer_name eco_clk_sink_$split -net_name eco_clk_sink_${split}_out
  }
}
puts "eco_func: $sized clock drivers sized up, $split clock sink buffers"
set still [clock_sinks_over $slew_limit]
puts "eco_func: [dict size $still] clock nets over the limit afterwards"

# 2. slew and capacitance
repair_design -slew_margin $::env(ECO_SLEW_MARGIN_PCT) -cap_margin $::env(ECO_CAP_MARGIN_PCT)
eco_summary "after repair_design"

# 3. setup, bounded
# The tiles' views carry the tile's constraints without its 5% derates, so a path into a tile meets
# setup at SS about 16 ps more easily on the views than in flat timing (own-flat timing record). While
# setup is repaired, the tiles' clock pins carry a setup uncertainty larger by that much
# (ECO_TILE_SETUP_UNCERTAINTY_PS against the SDC's 27 ps); a pin's uncertainty replaces the clock's,
# so the hold uncertainty is set there too, at the SDC's 8 ps. Both are taken off afterwards.
set tile_clocks [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == $::env(TILE_CELL)" *] -filter "name == clk"]
if {![llength $tile_clocks]} {
  error "eco_func: no tile clock pin found"
}
set_clock_uncertainty -setup $::env(ECO_TILE_SETUP_UNCERTAINTY_PS) $tile_clocks
set_clock_uncertainty -hold $::env(ECO_TILE_HOLD_UNCERTAINTY_PS) $tile_clocks
puts "eco_func: setup uncertainty $::env(ECO_TILE_SETUP_UNCERTAINTY_PS) ps at [llength $tile_clocks] tile clock pins"
set repair_args [expr {[info exists ::env(ECO_REPAIR_ARGS)] ? $::env(ECO_REPAIR_ARGS) : ""}]
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) {*}$repair_args
eco_summary "after setup repair, with the tiles' margin"
unset_clock_uncertainty -setup -hold $tile_clocks
eco_summary "after setup repair"

# 4. hold
# The fanout cone of each port in ECO_HOLD_KEEP_CONE stays out of hold repair up to the nets that
# drive only register inputs, so that a hold buffer there delays one register and not the cone's
# shared enable. On top-route-08 the repair put a BUFx2 (hold10361) after the AO32 of the output
# FIFO's read enable, on flush_ready's paths to the FIFO's read pointer and to all 256 flush output
# registers; timed in this session at +9.9 ps, the routed path took 74.9 ps in it and ended at
# -28.2 ps at SS (top-final-09).
proc cone_keep_nets {ports} {
  set block [ord::get_db_block]
  set registers {}
  foreach cell [all_registers] { dict set registers [get_full_name $cell] 1 }
  set keep {}
  foreach port $ports {
    set drivers [list [[$block findBTerm $port] getNet]]
    foreach cell [get_fanout -from [get_ports $port] -only_cells] {
      # the list holds the top cell too, for the port itself
      if {$cell eq [sta::top_instance] || [dict exists $registers [get_full_name $cell]]} continue
      foreach iterm [[sta::sta_to_db_inst $cell] getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend drivers [$iterm getNet] }
      }
    }
    foreach net $drivers {
      # a net that reaches a port, or any cell other than a register, is kept
      set to_register [expr {[llength [$net getBTerms]] == 0}]
      set loads 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        if {![dict exists $registers [[$iterm getInst] getName]]} { set to_register 0 }
      }
      if {!$to_register || !$loads} { dict set keep [$net getName] 1 }
    }
  }
  set nets [get_nets [dict keys $keep]]
  if {[llength $nets] != [dict size $keep]} {
    error "eco_func: [dict size $keep] cone nets to keep, [llength $nets] found by name"
  }
  return $nets
}
set cone_keep {}
if {[info exists ::env(ECO_HOLD_KEEP_CONE)] && [llength $::env(ECO_HOLD_KEEP_CONE)]} {
  set cone_keep [cone_keep_nets $::env(ECO_HOLD_KEEP_CONE)]
  if {![llength $cone_keep]} {
    error "eco_func: no net found in the fanout cone of $::env(ECO_HOLD_KEEP_CONE)"
  }
  set_dont_touch $cone_keep
  puts "eco_func: hold repair leaves [llength $cone_keep] nets of the fanout cone of $::env(ECO_HOLD_KEEP_CONE) alone"
}
repair_hold_keeping -hold_margin $::env(ECO_HOLD_MARGIN_PS) -setup_margin 0
if {[llength $cone_keep]} { unset_dont_touch $cone_keep }
eco_summary "after hold repair"

# Only new and resized cells move: the others are locked while the new ones are legalized.
set locked {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    incr changed
  }
}
set_placement_padding -global -left 1 -right 1
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
global_route -end_incremental {*}[lsearch -all -inline $::env(ROUTE_GLOBAL_ARGS) -allow_congestion]
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] ne [$inst getLocation]} { incr moved }
}
puts "eco_func: $changed new or resized cells, $moved cells moved"

foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 20 -endpoint_path_count 1 -digits 1 -format end \
    > $reports/eco_func_$corner.txt
  report_checks -path_delay min -scenes $corner -group_path_count 20 -endpoint_path_count 1 -digits 1 -format end \
    >> $reports/eco_func_$corner.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
write_db $::env(OUT_DB)
