# Top ECO, first session: repairs in the functional mode on the routed database's own extraction.
# The shared ECO repairs with the flow's constraints, which leave scan_en, test_mode and mbist_en free
# and bound the resets by max_delay: at the top that made 1,752 scan enable pins of the FIFO and the
# resets' paths look like setup misses that sign-off never times (top-eco-03). Here sign-off's own
# functional constraints are read, at the slow and fast corners, and the routed top is repaired in
# this order:
#   0. the banks' clock drivers, so that each bank leads its tile's registers by the specification's
#      60 to 80 ps at FF and under 136 ps at every corner, measured on the routed tree
#   1. clock nets whose sinks' slew is over ECO_CLOCK_SLEW_PS at the slow corner: the driver is sized
#      up, and sinks that stay over get a buffer of their own beside them (sign-off's clock-pin slew
#      limit is 60 ps at TT, and the slow corner's slew is about 1.16 times the typical one there)
#   2. nets over the slew and capacitance limits (repair_design, with margins)
#   3. setup by sizing, threshold swaps (SLVT too) and pin swaps only (ECO_REPAIR_ARGS): buffer removal
#      crashed and rebuffering stopped on the routed top (top-eco-01, top-eco-02); the tiles' inputs and
#      the registers behind flush_ready keep margins while it runs
#   4. hold with a margin (ECO_HOLD_MARGIN_PS)
#   5. the fragment valid ports' buffer chains swapped to SLVT, whose window between hold at FF and
#      setup at SS the other flavours do not fit
#   6. a hold buffer in front of each register behind flush_ready that has little hold and much setup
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

# 0. the banks' lead over their tile's registers, on the routed tree
# The tree tunes each bank's clock driver on placement's wire estimates (flow/oitc_top/cts.tcl, 62.1 to
# 71.5 ps at FF). Routed, the banks led by 46.5 to 64.4 ps at FF and 97.3 to 117.3 ps at SS, under the
# specification's 60 ps at FF in six groups (lead-probe-02). A bank's lead is its tile's clock pin
# plus the tile's latency from its view, less the bank's clock pin. Here the routed lead is measured at
# both corners, and each bank with less than ECO_BANK_LEAD_MARGIN_PS inside the window (at FF between
# the two figures of ECO_BANK_LEAD_FF_PS, at SS under ECO_BANK_LEAD_MAX_PS, below which the tile's read
# data holds) gets the plan with the widest margin among: its clock driver swapped for each master in
# ECO_BANK_DRIVERS, with or without the delay buffer in front of the driver, each plan made in place
# and measured whole. The stages scale differently between the corners (the delay buffer 13.5 ps at
# FF and 25 ps at SS, an RVT driver -3.3 and -10.7 ps, a BUFx6f +2.2 and +1.7 ps, leadopt-probe-01), so
# a plan can move the FF lead without pushing SS over its bound; they do not add up (a larger driver
# loads the north buffer, and takes the slower edge of its wire once the delay buffer is gone), so
# each plan is measured as a whole. A plan whose bank pin's slew at SS exceeds ECO_CLOCK_SLEW_PS is
# not taken.
proc view_latency {lib} {
  set view [open $lib]
  set text [read $view]
  close $view
  foreach kind {min max} {
    set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
    if {![regexp $pattern $text -> found($kind)]} { error "eco_func: no $kind clock tree path in $lib" }
  }
  return [expr {($found(min) + $found(max)) / 2.0}]
}
set tile_latency(slow) [view_latency $::env(TILE_LIB_SLOW)]
set tile_latency(fast) [view_latency $::env(TILE_LIB_FAST)]
proc clock_at {pin corner} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
  return [expr {[dict get $times core_clk $corner] * 1e12}]
}
proc bank_lead {tile bank corner} {
  return [expr {[clock_at $tile/clk $corner] + $::tile_latency($corner) - [clock_at $bank/clk $corner]}]
}
proc lead_margin {fast slow} {
  lassign $::env(ECO_BANK_LEAD_FF_PS) low high
  return [expr {min($fast - $low, $high - $fast, $::env(ECO_BANK_LEAD_MAX_PS) - $slow)}]
}
# A plan's nets are routed again after this session, which times the new connections without wires.
# On release-build-04 the routed leads of the 14 retuned banks came out under this session's reading
# of its plans by 5.1 ps at FF and 5.6 ps at SS on average (-0.4 to 8.3 ps and -0.2 to 10.1 ps; the
# ECO's log against lead-probe-06), while the two banks left alone kept theirs up to the master swap
# described below. A plan's figures are taken as measured less ECO_BANK_LEAD_ROUTE_PS at both
# corners; a bank that is kept is taken as measured.
set route_loss $::env(ECO_BANK_LEAD_ROUTE_PS)
set bank_pins [get_pins -of_objects [get_cells -filter "ref_name == $::env(BANK_CELL)" *] -filter "name == clk"]
if {[llength $bank_pins] != 16} { error "eco_func: [llength $bank_pins] bank clock pins" }
proc driver_input_on {driver_name net} {
  set input [[[ord::get_db_block] findInst $driver_name] findITerm A]
  $input disconnect
  $input connect $net
}
set lead_plans {}
foreach pin $bank_pins {
  set bank [get_full_name [get_cells -of_objects $pin]]
  set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
  set driver_name [get_full_name $driver]
  if {![regexp {^clk_bank_g(\d+)_\d+$} $driver_name -> group]} { error "eco_func: bank $bank is driven by $driver_name" }
  set tile "group\[$group\].u_tile"
  if {![llength [get_cells -quiet $tile]]} { error "eco_func: no tile $tile for bank $bank" }
  set master [get_property $driver ref_name]
  set base_fast [bank_lead $tile $bank fast]
  set base_slow [bank_lead $tile $bank slow]
  set base_margin [lead_margin $base_fast $base_slow]
  set line [format "eco_func: bank %s lead %.1f ps at FF, %.1f ps at SS, margin %.1f ps" $bank $base_fast $base_slow $base_margin]
  if {$base_margin >= $::env(ECO_BANK_LEAD_MARGIN_PS)} {
    puts "$line, kept"
    continue
  }
  # the delay buffer in front of the driver, if it drives nothing else
  set delay ""
  set delay_output [[[$block findInst $driver_name] findITerm A] getNet]
  set feed [get_pins -of_objects [get_nets -of_objects [get_pins $driver_name/A]] -filter "direction == output"]
  set feed_cell [get_cells -of_objects $feed]
  if {[string match clk_delay_* [get_full_name $feed_cell]] && [llength [get_pins -of_objects [get_nets -of_objects $feed] -filter "direction == input"]] == 1} {
    set delay [get_full_name $feed_cell]
    set delay_input [[[$block findInst $delay] findITerm A] getNet]
  }
  # Each plan is made in place and measured whole, then undone: the driver's master, and with the
  # delay buffer bypassed, the driver's input on the buffer's input net.
  set best [list $base_margin $master 0 $base_fast $base_slow]
  foreach candidate $::env(ECO_BANK_DRIVERS) {
    foreach remove [expr {$delay eq "" ? {0} : {0 1}}] {
      if {$candidate eq $master && !$remove} continue
      replace_cell $driver $candidate
      # the driver's input pin is looked up again after each swap of its master
      if {$remove} { driver_input_on $driver_name $delay_input }
      set plan_fast [expr {[bank_lead $tile $bank fast] - $route_loss}]
      set plan_slow [expr {[bank_lead $tile $bank slow] - $route_loss}]
      set slew [get_property $pin slew_max]
      if {$remove} { driver_input_on $driver_name $delay_output }
      replace_cell $driver $master
      if {$slew > $::env(ECO_CLOCK_SLEW_PS)} continue
      set margin [lead_margin $plan_fast $plan_slow]
      if {$margin > [lindex $best 0] + 0.5} { set best [list $margin $candidate $remove $plan_fast $plan_slow] }
    }
  }
  lassign $best margin candidate remove plan_fast plan_slow
  append line [format ": %s%s, %.1f ps at FF and %.1f ps at SS expected once routed, margin %.1f ps" $candidate \
    [expr {$remove ? ", $delay removed" : ""}] $plan_fast $plan_slow $margin]
  puts $line
  # The plan is kept at once, so that the group's other bank is measured with it.
  if {$candidate ne $master} { replace_cell $driver $candidate }
  if {$remove} {
    # the driver takes the delay buffer's input net, and the buffer and its output net go
    driver_input_on $driver_name $delay_input
    odb::dbInst_destroy [$block findInst $delay]
    odb::dbNet_destroy $delay_output
  }
  if {$candidate ne $master || $remove} { dict set lead_plans $driver_name [list $candidate [expr {$remove ? $delay : ""}]] }
}
foreach pin $bank_pins {
  set bank [get_full_name [get_cells -of_objects $pin]]
  regexp {^group\[(\d+)\]} $bank -> group
  puts [format "eco_func: bank %s lead after the plans %.1f ps at FF, %.1f ps at SS (changed nets without wires)" $bank \
    [bank_lead "group\[$group\].u_tile" $bank fast] [bank_lead "group\[$group\].u_tile" $bank slow]]
}
puts "eco_func: [dict size $lead_plans] bank clock drivers changed"
# ECO_BANK_MASTERS may name further clock cells and their masters, taken after the plans. It is empty:
# a swap of group 0's north buffer, chosen on top-final-12 (northopt-probe-01), was still made on
# release-build-04's different layout, where that group's banks were kept at 70.0 and 71.1 ps. The
# swap sent the north buffer's input net, a trunk net, through the ECO's route again, which gave it
# 19% more resistance and the north stage 27 ps more delay at FF (39.7 ps in this session, 66.9 ps on
# the final extraction, g0clk-probe-01); the banks then led by 48.5 and 51.8 ps, and the first bank's
# inputs had -6.5 ps of hold (top-signoff-11).
foreach {name master} $::env(ECO_BANK_MASTERS) {
  set cell [get_cells $name]
  if {![llength $cell]} { error "eco_func: no clock cell $name" }
  puts "eco_func: $name [get_property $cell ref_name] to $master"
  replace_cell $cell $master
}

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
# The registers that the ports of ECO_MARGIN_PORTS reach take ECO_MARGIN_SETUP_UNCERTAINTY_PS the same
# way. flush_ready has the port budget's 455 ps and then loads the flush output register and the FIFO's
# read side in the same cycle; the design review asks 20 ps of setup there at SS, and sign-off gave it
# +3.1 ps on top-final-11 (top-signoff-07). Flat timing counts the port budgets from a register about
# 20 ps later, and gave the same path -16.7 ps (flatplan-probe-01).
set margin_clocks {}
foreach port $::env(ECO_MARGIN_PORTS) {
  foreach pin [get_fanout -from [get_ports $port] -endpoints_only -flat] {
    set cell [get_cells -of_objects $pin]
    lappend margin_clocks {*}[get_pins -quiet -of_objects $cell -filter "is_clock == 1"]
  }
}
set margin_clocks [lsort -unique $margin_clocks]
if {[llength $::env(ECO_MARGIN_PORTS)] && ![llength $margin_clocks]} {
  error "eco_func: no register behind $::env(ECO_MARGIN_PORTS)"
}
if {[llength $margin_clocks]} {
  set_clock_uncertainty -setup $::env(ECO_MARGIN_SETUP_UNCERTAINTY_PS) $margin_clocks
  set_clock_uncertainty -hold $::env(ECO_TILE_HOLD_UNCERTAINTY_PS) $margin_clocks
}
puts "eco_func: setup uncertainty $::env(ECO_MARGIN_SETUP_UNCERTAINTY_PS) ps at [llength $margin_clocks] register clock pins behind $::env(ECO_MARGIN_PORTS)"
# The flavours of ECO_SETUP_VT are free to setup repair only; hold repair keeps the level's own.
foreach flavour $::env(ECO_SETUP_VT) { unset_dont_use *_ASAP7_75t_[string map {VT ""} $flavour] }
set_dont_use $::env(SYNTH_DONT_USE)
set repair_args [expr {[info exists ::env(ECO_REPAIR_ARGS)] ? $::env(ECO_REPAIR_ARGS) : ""}]
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) {*}$repair_args
foreach flavour $::env(ECO_SETUP_VT) { set_dont_use *_ASAP7_75t_[string map {VT ""} $flavour] }
eco_summary "after setup repair, with the tiles' margin"
unset_clock_uncertainty -setup -hold $tile_clocks
if {[llength $margin_clocks]} { unset_clock_uncertainty -setup -hold $margin_clocks }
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
# The banks' inputs take ECO_BANK_HOLD_EXTRA_PS more: their clocks are routed again after this session
# wherever a plan changed them, and arrive later than timed here (the plans' allowance above), which
# the hold of every bank input loses. On release-build-04, 26 of the 4,256 bank inputs had under
# 8 ps of hold at FF on the final extraction and two were negative (bankhold-probe-01). The clock
# pins' uncertainty replaces the clock's for both checks, so setup keeps the SDC's figure there.
set bank_clocks [get_pins -of_objects [get_cells -filter "ref_name == $::env(BANK_CELL)" *] -filter "name == clk"]
set_clock_uncertainty -setup $::env(ECO_SDC_SETUP_UNCERTAINTY_PS) $bank_clocks
set_clock_uncertainty -hold [expr {$::env(ECO_TILE_HOLD_UNCERTAINTY_PS) + $::env(ECO_BANK_HOLD_EXTRA_PS)}] $bank_clocks
puts "eco_func: hold uncertainty [expr {$::env(ECO_TILE_HOLD_UNCERTAINTY_PS) + $::env(ECO_BANK_HOLD_EXTRA_PS)}] ps at [llength $bank_clocks] bank clock pins while hold is repaired"
repair_hold_keeping -hold_margin $::env(ECO_HOLD_MARGIN_PS) -setup_margin 0
unset_clock_uncertainty -setup -hold $bank_clocks
if {[llength $cone_keep]} { unset_dont_touch $cone_keep }
eco_summary "after hold repair"

# 5. the fragment valid ports' buffer chains in SLVT
# frag<g>_valid reaches its tile through the top's input buffer and the hold buffers that FF needs,
# and in the tile it loads every skid register's enable. Flat timing found no buffer count on this
# chain that meets setup at SS and hold at FF together: the tile's registers are clocked after the
# ports' reference register on branches that share only the root buffer, so the derates give the
# chain a window that LVT and RVT buffers, about 2.3 times slower at SS than at FF with the derates,
# do not fit (own-flat-routed-06 -27.7 ps at SS, fragwin-probe-01). SLVT buffers are about 1.6 times
# slower at SS than at FF in the kit's views. With every buffer of each chain swapped for its SLVT
# twin on top-final-11, flat timing gave each port both checks (flatvt-probe-01): setup at SS +1.3 to
# +22.8 ps and hold at FF +7.9 to +30.9 ps, except group 2, whose tile clock pin comes 30 ps after the
# others' and whose hold fell to -2.1 ps; one SLVT BUFx2 more in front of its tile gave +3.7 ps and
# +5.9 ps. The chains of groups 0, 3, 6 and 7 kept 20 to 31 ps of hold with setup at +5.1, +1.3, +5.0
# and -2.5 ps (flatplan-probe-01), and an SLVT BUFx2 there costs about 15 ps of setup at SS and 8 ps of
# hold at FF. So each buffer on the chain from a port of ECO_VALID_CHAIN_PORTS to its first load that is
# not a buffer becomes SLVT, and ECO_VALID_CHAIN_ADD names the ports that get SLVT buffers more in front
# of the tile, or hold buffers fewer (a negative count), and how many, each count the one that gives
# the port the larger of its two smaller slacks on those figures. The swap keeps each cell's footprint
# and wires. The top's cells are otherwise LVT and
# RVT (PLACE_VT); the specification allows SLVT up to 28% of a level's cells.
proc slvt_twin {master} {
  if {![regsub {_ASAP7_75t_(R|L|SL)$} $master _ASAP7_75t_SL twin]} { error "eco_func: no SLVT twin for $master" }
  return $twin
}
array set chain_add $::env(ECO_VALID_CHAIN_ADD)
set chain_swapped 0
set chain_added 0
foreach port $::env(ECO_VALID_CHAIN_PORTS) {
  set net [get_nets $port]
  set chain {}
  while {1} {
    set loads [get_pins -of_objects $net -filter "direction == input"]
    if {[llength $loads] != 1} break
    set cell [get_cells -of_objects [lindex $loads 0]]
    if {![string match BUF* [get_property $cell ref_name]]} break
    lappend chain $cell
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
  }
  if {![llength $chain]} { error "eco_func: $port drives no buffer chain" }
  foreach cell $chain {
    set twin [slvt_twin [get_property $cell ref_name]]
    if {$twin ne [get_property $cell ref_name]} {
      replace_cell $cell $twin
      incr chain_swapped
    }
  }
  set loads [get_pins -of_objects $net -filter "direction == input"]
  set count [expr {[info exists chain_add($port)] ? $chain_add($port) : 0}]
  # A negative count removes that many of the hold buffers nearest the tile: each one's loads move to
  # its input net, and the buffer and its output net go.
  set removed {}
  foreach cell [lreverse $chain] {
    if {[llength $removed] >= -$count} break
    set name [get_full_name $cell]
    if {![string match hold* $name]} continue
    set inst [$block findInst $name]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] eq $inst} continue
      $iterm disconnect
      $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    lappend removed $name
  }
  if {$count < 0 && [llength $removed] != -$count} {
    error "eco_func: $port has [llength $removed] hold buffers to remove, not [expr {-$count}]"
  }
  if {[llength $removed]} {
    puts "eco_func: $port loses hold buffers $removed"
    set count 0
    set chain [get_cells -quiet [lmap cell $chain { expr {[get_full_name $cell] in $removed ? [continue] : [get_full_name $cell]} }]]
  }
  set last [lindex $chain end]
  set box [[sta::sta_to_db_inst $last] getBBox]
  set dbu [$block getDbUnitsPerMicron]
  for {set i 1} {$i <= $count} {incr i} {
    set name eco_valid_${port}_$i
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -net [get_full_name $net] -load_pins $loads \
      -location [list [expr {[$box xMax] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] -buffer_name $name -net_name ${name}_out
    set net [get_nets ${name}_out]
    incr chain_added
  }
  puts "eco_func: $port chain [lmap cell $chain { get_full_name $cell }] in SLVT, $count added before [lmap pin $loads { get_full_name $pin }]"
}
puts "eco_func: $chain_swapped chain buffers swapped to SLVT, $chain_added added"
eco_summary "after the fragment valid chains"

# 6. hold at the registers behind ECO_MARGIN_PORTS
# Hold repair leaves the shared nets of flush_ready's cone alone, and setup repair with SLVT made that
# cone faster at FF too: on top-final-12 sign-off read -1.9 ps of hold at FF on flush_ready to the FIFO's
# count[4] and +0.4 ps at the flush output register, with 58.9 and 64.9 ps of setup at SS (top-signoff-08,
# cnt-probe-01), where this session had read at least +3.4 ps. Each such register whose hold here is under
# ECO_MARGIN_HOLD_PS, and whose setup is over ECO_MARGIN_HOLD_SETUP_PS, gets a buffer of
# ECO_MARGIN_HOLD_BUFFER in front of its data pin alone.
set margin_buffers 0
foreach clock_pin $margin_clocks {
  set cell [get_cells -of_objects $clock_pin]
  set data [get_pins -quiet -of_objects $cell -filter "name == D"]
  if {![llength $data]} continue
  set hold [get_property $data slack_min]
  set setup [get_property $data slack_max]
  if {$hold >= $::env(ECO_MARGIN_HOLD_PS) || $setup <= $::env(ECO_MARGIN_HOLD_SETUP_PS)} continue
  incr margin_buffers
  set box [[sta::sta_to_db_inst $cell] getBBox]
  set dbu [$block getDbUnitsPerMicron]
  set name eco_margin_hold_$margin_buffers
  insert_buffer -buffer_cell $::env(ECO_MARGIN_HOLD_BUFFER) -net [get_full_name [get_nets -of_objects $data]] -load_pins $data \
    -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] -buffer_name $name -net_name ${name}_out
  puts [format "eco_func: %s hold %.1f ps, setup %.1f ps: %s" [get_full_name $data] $hold $setup $name]
}
puts "eco_func: $margin_buffers hold buffers behind $::env(ECO_MARGIN_PORTS)"
eco_summary "after the hold of the margin registers"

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
