# Top closing ECO: the last misses of the routed top, measured on the extraction of the ECO's route,
# where every net but the few changed here keeps the wire that sign-off will read. Sign-off's own
# functional constraints are read at SS and FF. The steps:
#   1. hold buffers that the ECO put in front of registers behind flush_ready, taken out where the
#      register lacks setup for flat timing and keeps its hold without them, and then setup repair of
#      every register that an input port reaches with too little setup, by sizing and threshold swaps
#   2. the fragment valid ports' buffer chains, lengthened or shortened to sit inside their window
#   3. every register input under its hold margin at FF, buffered in front of that pin alone
#   4. the nets that the ECO route's markers name, given a guide across their tile in a reserved band
# New cells are legalized with every other cell locked, and the changed nets are routed again in the
# next session (flow/oitc_top/eco_route.tcl), with every other wire kept.
source flow/common/open_corners.tcl
set block [ord::get_db_block]
set reports $::env(B)/reports
set dbu [$block getDbUnitsPerMicron]

foreach corner {slow fast} {
  read_spef -corner $corner $::env(CLOSE_EXTRACTED)
}
set clock_tree_built 1
read_sdc $::env(ECO_FUNC_SDC)
set_propagated_clock [all_clocks]

proc close_summary {label} {
  puts "close_fix: $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_tns -min -digits 1
}
close_summary before
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 20 -endpoint_path_count 1 -digits 1 -format end \
    > $reports/close_fix_before_$corner.txt
  report_checks -path_delay min -scenes $corner -group_path_count 20 -endpoint_path_count 1 -digits 1 -format end \
    >> $reports/close_fix_before_$corner.txt
}

# each cell's master and place, so that only new cells move
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
remove_fillers
set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

proc setup_at {pin} { return [get_property [get_pins $pin] slack_max] }
proc hold_at {pin} { return [get_property [get_pins $pin] slack_min] }

# the worst setup path into a pin starts at an input port, whose name, unlike a pin's, has no slash
proc from_port {pin} {
  foreach path [find_timing_paths -path_delay max -to [get_pins $pin] -group_path_count 1] {
    return [expr {![string match */* [get_full_name [get_property $path startpoint]]]}]
  }
  return 0
}

# A buffer's loads move to its input net, and the buffer and its output net go. The loads are
# returned by the timer's names, which have no escapes before brackets.
proc remove_buffer {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    lappend loads "[string map [list {\[} {[} {\]} {]}] [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  return [list [$input getName] $loads]
}

# insert_buffer appends a number to the buffer's name, so the new buffer is found as its loads' driver
set added 0
proc add_buffer {master net loads x y} {
  incr ::added
  set name close_buffer_$::added
  insert_buffer -buffer_cell $master -net [get_full_name [get_nets $net]] -load_pins [get_pins $loads] \
    -location [list $x $y] -buffer_name $name -net_name ${name}_out
  set load [lindex [get_pins $loads] 0]
  set driver [get_pins -of_objects [get_nets -of_objects $load] -filter "direction == output"]
  return [get_full_name [get_cells -of_objects $driver]]
}

proc lower_left {cell} {
  set box [[sta::sta_to_db_inst [get_cells $cell]] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# 1. the ECO's hold buffers behind flush_ready
# flush_ready's paths need CLOSE_PORT_SETUP_PS here, since flat timing counts the port budgets from a
# register 30 ps later at SS and reads these paths 32 ps worse than this session does
# (flatcal-probe-01). The ECO's last step put a buffer in front of 24 flush output registers on a
# setup figure that a fresh session does not repeat; each register under that setup loses its buffer
# where its hold stays over CLOSE_HOLD_MARGIN_PS without it.
set removed 0
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match eco_margin_hold_* $name]} continue
  set loads [get_pins -of_objects [get_nets -of_objects [get_pins $name/Y]] -filter "direction == input"]
  if {[llength $loads] != 1} continue
  set data [get_full_name [lindex $loads 0]]
  set setup [setup_at $data]
  if {$setup >= $::env(CLOSE_PORT_SETUP_PS)} continue
  set master [[$inst getMaster] getName]
  lassign [lower_left $name] x y
  lassign [remove_buffer $name] input moved
  set hold [hold_at $data]
  if {$hold < $::env(CLOSE_HOLD_MARGIN_PS)} {
    add_buffer $master $input $moved $x $y
    incr kept
    puts [format "close_fix: %s setup %.1f ps, hold %.1f ps without %s, which is put back" $data $setup $hold $name]
    continue
  }
  incr removed
  puts [format "close_fix: %s setup %.1f ps to %.1f ps, hold %.1f ps, without %s" $data $setup [setup_at $data] $hold $name]
}
puts "close_fix: $removed hold buffers behind flush_ready taken out, $kept put back"

# Every register reached from an input port under that setup then gets it by sizing and threshold
# swaps (SLVT too): flush_ready's other registers, and scan_in[35]'s chain register in group 1, whose
# long scan input wire read 19.7 ps of setup at sign-off and -11.0 ps in flat timing on a first
# layout of this stage (top-signoff-13, own-flat-release-04). Their clock pins carry CLOSE_PORT_SETUP_PS
# more setup uncertainty while setup is repaired. A pin's uncertainty replaces the clock's, so the
# SDC's hold figure is set there too; both go afterwards.
set registers {}
foreach cell [all_registers] {
  if {[get_property $cell ref_name] ni [list $::env(TILE_CELL) $::env(BANK_CELL)]} { dict set registers [get_full_name $cell] 1 }
}
set margin_clocks {}
foreach path [find_timing_paths -path_delay max -from [all_inputs] -group_path_count 5000 -endpoint_path_count 1 -slack_max $::env(CLOSE_PORT_SETUP_PS)] {
  set pin [get_full_name [get_property $path endpoint]]
  if {![string match */* $pin]} continue
  set cell [get_cells -of_objects [get_pins $pin]]
  if {![dict exists $registers [get_full_name $cell]]} continue
  lappend margin_clocks {*}[get_pins -quiet -of_objects $cell -filter "is_clock == 1"]
}
set margin_clocks [lsort -unique $margin_clocks]
if {[llength $margin_clocks]} {
  set_clock_uncertainty -setup [expr {$::env(ECO_SDC_SETUP_UNCERTAINTY_PS) + $::env(CLOSE_PORT_SETUP_PS)}] $margin_clocks
  set_clock_uncertainty -hold $::env(ECO_TILE_HOLD_UNCERTAINTY_PS) $margin_clocks
  foreach flavour $::env(ECO_SETUP_VT) { unset_dont_use *_ASAP7_75t_[string map {VT ""} $flavour] }
  set_dont_use $::env(SYNTH_DONT_USE)
  repair_timing -setup -setup_margin 0 {*}$::env(ECO_REPAIR_ARGS)
  foreach flavour $::env(ECO_SETUP_VT) { set_dont_use *_ASAP7_75t_[string map {VT ""} $flavour] }
  unset_clock_uncertainty -setup -hold $margin_clocks
}
puts "close_fix: setup repaired at [llength $margin_clocks] registers reached from input ports"
close_summary "after the setup of the registers behind the input ports"

# 2. the fragment valid chains
# frag<g>_valid reaches its tile through the top's input buffer and SLVT hold buffers. Flat timing read
# each port's paths into its tile worse than this session did, by 51.7 to 53.0 ps of setup at SS and
# 10.0 to 10.5 ps of hold at FF (flatcal-probe-01, each port's own figures in CLOSE_VALID_CORRECTIONS):
# the port budget's later reference, the tile's derates that its views leave out, and the via
# resistance that this extraction leaves out. Each tile pin needs those figures here and
# CLOSE_TILE_SETUP_MARGIN_PS and CLOSE_TILE_HOLD_MARGIN_PS more. A port's window between the two is
# about 10 ps wide where its tile's clock comes late (group 2), narrower than the step of one SLVT
# buffer, CLOSE_CHAIN_BUFFER_PS at SS and at FF, so the plans also swap buffers of the chain to LVT,
# which costs CLOSE_CHAIN_LVT_PS. Each port takes the plan, of buffers added or hold buffers taken out
# (those nearest the tile) and LVT swaps, whose estimate gives the larger of its two smaller margins,
# if that is at least CLOSE_CHAIN_MIN_GAIN_PS over the chain as it is.
lassign $::env(CLOSE_CHAIN_BUFFER_PS) step_slow step_fast
lassign $::env(CLOSE_CHAIN_LVT_PS) lvt_slow lvt_fast
array set correction $::env(CLOSE_VALID_CORRECTIONS)
set chain_changes 0
foreach port $::env(ECO_VALID_CHAIN_PORTS) {
  set net [get_nets $port]
  set chain {}
  while {1} {
    set loads [get_pins -of_objects $net -filter "direction == input"]
    if {[llength $loads] != 1} break
    set cell [get_cells -of_objects [lindex $loads 0]]
    if {![string match BUF* [get_property $cell ref_name]]} break
    lappend chain [get_full_name $cell]
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
  }
  set tile_pin [get_full_name [lindex $loads 0]]
  if {[llength $loads] != 1 || ![string match *u_tile/frag_valid $tile_pin]} {
    error "close_fix: $port does not end its chain at a tile's frag_valid"
  }
  if {![info exists correction($port)]} { error "close_fix: no flat-timing correction for $port" }
  lassign $correction($port) need_setup need_hold
  set need_setup [expr {$need_setup + $::env(CLOSE_TILE_SETUP_MARGIN_PS)}]
  set need_hold [expr {$need_hold + $::env(CLOSE_TILE_HOLD_MARGIN_PS)}]
  set removable [lreverse [lsearch -all -inline -regexp $chain {^(hold|eco_valid_)}]]
  set setup [setup_at $tile_pin]
  set hold [hold_at $tile_pin]
  set base [expr {min($setup - $need_setup, $hold - $need_hold)}]
  set best [list $base 0 0]
  foreach count {-3 -2 -1 0 1 2} {
    if {$count < 0 && -$count > [llength $removable]} continue
    set slvt [expr {[llength $chain] + min($count, 0)}]
    for {set swaps 0} {$swaps <= min(3, $slvt)} {incr swaps} {
      if {$count == 0 && $swaps == 0} continue
      set margin [expr {min($setup - $count * $step_slow - $swaps * $lvt_slow - $need_setup,
                            $hold + $count * $step_fast + $swaps * $lvt_fast - $need_hold)}]
      if {$margin >= $base + $::env(CLOSE_CHAIN_MIN_GAIN_PS) && $margin > [lindex $best 0]} { set best [list $margin $count $swaps] }
    }
  }
  lassign $best best_margin best_count best_swaps
  set line [format "close_fix: %s setup %.1f ps, hold %.1f ps at %s, needs %.1f and %.1f ps" $port $setup $hold $tile_pin $need_setup $need_hold]
  if {$best_count == 0 && $best_swaps == 0} {
    puts "$line, kept (margin [format %.1f $best_margin] ps)"
    continue
  }
  set done {}
  if {$best_count < 0} {
    set gone [lrange $removable 0 [expr {-$best_count - 1}]]
    foreach name $gone { remove_buffer $name }
    set chain [lmap name $chain { expr {$name in $gone ? [continue] : $name} }]
    lappend done "without $gone"
  } elseif {$best_count > 0} {
    lassign [lower_left [lindex $chain end]] x y
    set names {}
    for {set i 0} {$i < $best_count} {incr i} {
      set driver [get_nets -of_objects [get_pins $tile_pin]]
      lappend names [add_buffer BUFx2_ASAP7_75t_SL [get_full_name $driver] $tile_pin $x $y]
    }
    lappend done "with $names added"
  }
  # the swaps take the chain's buffers nearest the port
  set swapped {}
  foreach name [lrange $chain 0 [expr {$best_swaps - 1}]] {
    set master [get_property [get_cells $name] ref_name]
    if {![regsub {_ASAP7_75t_SL$} $master _ASAP7_75t_L twin]} { error "close_fix: chain buffer $name is $master, not SLVT" }
    replace_cell [get_cells $name] $twin
    lappend swapped $name
  }
  if {[llength $swapped]} { lappend done "$swapped in LVT" }
  incr chain_changes
  puts [format "%s; %s: setup %.1f ps, hold %.1f ps (estimated margin %.1f ps)" $line [join $done {, }] [setup_at $tile_pin] [hold_at $tile_pin] $best_margin]
}
puts "close_fix: $chain_changes fragment valid chains changed"
close_summary "after the fragment valid chains"

# 3. hold at the registers
# The ECO's hold repair ended with RSZ-0064 and left some paths under its margin, which its route then
# took below zero (release-build-05). Here each register input whose hold at FF is under
# CLOSE_HOLD_MARGIN_PS gets CLOSE_HOLD_BUFFER in front of that pin alone, up to three, while its setup
# at SS keeps CLOSE_SETUP_MARGIN_PS, or CLOSE_PORT_SETUP_PS where its worst path starts at an input.
set endpoints {}
foreach path [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 -slack_max $::env(CLOSE_HOLD_MARGIN_PS)] {
  set pin [get_full_name [get_property $path endpoint]]
  if {![string match */* $pin]} continue
  if {![dict exists $registers [get_full_name [get_cells -of_objects [get_pins $pin]]]]} continue
  lappend endpoints $pin
}
set endpoints [lsort -unique $endpoints]
puts "close_fix: [llength $endpoints] register inputs under $::env(CLOSE_HOLD_MARGIN_PS) ps of hold"
set hold_buffers 0
set left {}
foreach pin $endpoints {
  set start_hold [hold_at $pin]
  set need_setup [expr {[from_port $pin] ? $::env(CLOSE_PORT_SETUP_PS) : $::env(CLOSE_SETUP_MARGIN_PS)}]
  lassign [lower_left [get_cells -of_objects [get_pins $pin]]] x y
  set names {}
  while {[hold_at $pin] < $::env(CLOSE_HOLD_MARGIN_PS) && [llength $names] < 3} {
    set net [get_full_name [get_nets -of_objects [get_pins $pin]]]
    set name [add_buffer $::env(CLOSE_HOLD_BUFFER) $net $pin $x $y]
    if {[setup_at $pin] < $need_setup} {
      remove_buffer $name
      break
    }
    lappend names $name
    incr hold_buffers
  }
  puts [format "close_fix: %s hold %.1f ps to %.1f ps, setup %.1f ps (needs %s), %s" $pin $start_hold [hold_at $pin] \
    [setup_at $pin] $need_setup [expr {[llength $names] ? $names : "no buffer"}]]
  if {[hold_at $pin] < $::env(CLOSE_HOLD_MARGIN_PS)} { lappend left $pin }
}
puts "close_fix: $hold_buffers hold buffers, [llength $left] register inputs still under the margin: $left"
close_summary "after the hold buffers"

# only new cells move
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
puts "close_fix: $changed new cells, $moved cells moved"

# 4. the nets of the ECO route's own markers
# On release-build-05 the ECO's route left two markers (M6 spacing and end-of-line) between group 6's
# chain_east[100] and its tile's outline: the net's guide runs under the tile and reaches its west
# edge on M6 in a routing cell that ends 12 nm short of the outline, outside the reserved bands. A
# trial of this stage routed it again on that guide and kept the markers through seven passes. Each
# signal net that the report names gets a guide in the reserved band nearest its pins across the tile
# between them, where its pins allow one, and loses its wire; the route session routes every net that
# the report names again.
source flow/oitc_top/band_guides.tcl
set file [open $::env(CLOSE_MARKER_REPORT)]
set text [read $file]
close $file
set named {}
foreach {-> name} [regexp -all -inline {net:(\S+)} $text] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "close_fix: the marker report names net $name, which the database does not hold" }
  if {![$net isSpecial]} { dict set named $name 1 }
}
set tiles [tile_boxes $block]
foreach name [dict keys $named] {
  set net [$block findNet $name]
  set result [band_guides $block $net $tiles $dbu]
  if {[string match "M6 band*" $result]} {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    puts "close_fix: marker net $name gets a new guide on $result"
  } else {
    puts "close_fix: marker net $name keeps its guide: $result"
  }
}
puts "close_fix: [dict size $named] signal nets named by [regexp -all {violation type:} $text] markers of the ECO's route"

foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 20 -endpoint_path_count 1 -digits 1 -format end \
    > $reports/close_fix_$corner.txt
  report_checks -path_delay min -scenes $corner -group_path_count 20 -endpoint_path_count 1 -digits 1 -format end \
    >> $reports/close_fix_$corner.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
write_db $::env(OUT_DB)
