# Top closing ECO, threshold pass: on the routed database of the closing ECO and its own extraction,
# in sign-off's functional mode at SS and FF, every register that an input port reaches with less
# than VT_CLOSE_PORT_SETUP_PS of setup gets it by threshold swaps alone. A swap keeps the cell's
# footprint, pins and place, so no wire changes and the extraction read here is the one that the
# final stage repeats; this pass needs no route. Any other change of a cell stops the stage.
# A swap that takes a register input under CLOSE_HOLD_MARGIN_PS of hold at FF is taken back.
# The session writes its swaps, not a database: the resizer reports each swap to the global router,
# which then drops the swapped cells' wires (98 nets open at sign-off on a first trial), so
# flow/oitc_top/close_vt_apply.py makes the swaps on the routed database by the database's own
# master swap, which keeps them.
source flow/common/open_corners.tcl
set block [ord::get_db_block]
set reports $::env(B)/reports

foreach corner {slow fast} {
  read_spef -corner $corner $::env(VT_CLOSE_EXTRACTED)
}
set clock_tree_built 1
read_sdc $::env(ECO_FUNC_SDC)
set_propagated_clock [all_clocks]

proc summary {label} {
  puts "close_vt: $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_tns -min -digits 1
}
proc setup_at {pin} { return [get_property [get_pins $pin] slack_max] }
proc hold_at {pin} { return [get_property [get_pins $pin] slack_min] }

summary before
set registers {}
foreach cell [all_registers] {
  if {[get_property $cell ref_name] ni [list $::env(TILE_CELL) $::env(BANK_CELL)]} { dict set registers [get_full_name $cell] 1 }
}

# the register inputs under the margin whose worst setup path starts at an input port
set targets {}
foreach path [find_timing_paths -path_delay max -from [all_inputs] -group_path_count 5000 -endpoint_path_count 1 \
                -slack_max $::env(VT_CLOSE_PORT_SETUP_PS)] {
  set pin [get_full_name [get_property $path endpoint]]
  if {![string match */* $pin]} continue
  if {![dict exists $registers [get_full_name [get_cells -of_objects [get_pins $pin]]]]} continue
  dict set targets $pin [get_property $path slack]
}
puts "close_vt: [dict size $targets] register inputs reached from input ports under $::env(VT_CLOSE_PORT_SETUP_PS) ps of setup"

# every register input's hold at FF before the swaps, to find those that the swaps take under the margin
set hold_before {}
foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 100000 -endpoint_path_count 1 \
                -slack_max [expr {$::env(CLOSE_HOLD_MARGIN_PS) + 40}]] {
  dict set hold_before [get_full_name [get_property $path endpoint]] [get_property $path slack]
}

# The resizer reports each swap to the global router, which must hold the routed nets' guides.
set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)
global_route -start_incremental

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Those registers' clock pins carry VT_CLOSE_PORT_SETUP_PS more setup uncertainty while the repair
# runs. A pin's uncertainty replaces the clock's, so the SDC's hold figure is set there too.
set margin_clocks {}
foreach pin [dict keys $targets] {
  lappend margin_clocks {*}[get_pins -quiet -of_objects [get_cells -of_objects [get_pins $pin]] -filter "is_clock == 1"]
}
set margin_clocks [lsort -unique $margin_clocks]
if {[llength $margin_clocks]} {
  set_clock_uncertainty -setup [expr {$::env(ECO_SDC_SETUP_UNCERTAINTY_PS) + $::env(VT_CLOSE_PORT_SETUP_PS)}] $margin_clocks
  set_clock_uncertainty -hold $::env(ECO_TILE_HOLD_UNCERTAINTY_PS) $margin_clocks
  foreach flavour $::env(ECO_SETUP_VT) { unset_dont_use *_ASAP7_75t_[string map {VT ""} $flavour] }
  set_dont_use $::env(SYNTH_DONT_USE)
  repair_timing -setup -setup_margin 0 -sequence vt_swap -skip_pin_swap -skip_gate_cloning -skip_size_down \
    -skip_buffering -skip_buffer_removal -skip_last_gasp -max_iterations $::env(VT_CLOSE_ITERATIONS)
  foreach flavour $::env(ECO_SETUP_VT) { set_dont_use *_ASAP7_75t_[string map {VT ""} $flavour] }
  unset_clock_uncertainty -setup -hold $margin_clocks
}

# threshold swaps only: the same footprint, place and orientation, and a master of the same name but
# for its flavour suffix
proc base_name {master} { return [regsub {_ASAP7_75t_(L|R|SL)$} $master {}] }
set swapped {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} { error "close_vt: $name is a new cell" }
  lassign [dict get $before $name] master location orient
  set now [[$inst getMaster] getName]
  if {$now eq $master} continue
  set old [[ord::get_db] findMaster $master]
  if {[base_name $now] ne [base_name $master] || [$old getWidth] != [[$inst getMaster] getWidth]
      || $location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    error "close_vt: $name changed from $master to $now, not by a threshold swap in place"
  }
  dict set swapped $name $master
}
if {[dict size $before] != [llength [$block getInsts]]} { error "close_vt: the repair removed cells" }
puts "close_vt: [dict size $swapped] threshold swaps"

# a swap that takes a register input under the hold margin at FF, or lower where it was under it, is taken back
for {set round 1} {$round <= 5} {incr round} {
  set undo {}
  foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 100000 -endpoint_path_count 1 \
                  -slack_max $::env(CLOSE_HOLD_MARGIN_PS)] {
    set pin [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {[dict exists $hold_before $pin] && $slack >= min([dict get $hold_before $pin], $::env(CLOSE_HOLD_MARGIN_PS)) - 0.05} continue
    foreach point [get_property $path points] {
      set cell [get_full_name [get_cells -quiet -of_objects [get_property $point pin]]]
      if {[dict exists $swapped $cell]} { dict set undo $cell 1 }
    }
    puts [format "close_vt: %s hold %.1f ps at FF after the swaps" $pin $slack]
  }
  if {![dict size $undo]} break
  foreach cell [dict keys $undo] {
    replace_cell [get_cells $cell] [dict get $swapped $cell]
    dict unset swapped $cell
  }
  puts "close_vt: round $round, [dict size $undo] swaps taken back for hold"
}
if {[dict size $undo]} { error "close_vt: hold still falls after five rounds of taking swaps back" }

set short 0
foreach pin [lsort [dict keys $targets]] {
  set now [setup_at $pin]
  if {$now < $::env(VT_CLOSE_PORT_SETUP_PS)} { incr short }
  puts [format "close_vt: %s setup %.1f ps to %.1f ps, hold %.1f ps" $pin [dict get $targets $pin] $now [hold_at $pin]]
}
puts "close_vt: [dict size $swapped] threshold swaps kept; $short of [dict size $targets] register inputs still under $::env(VT_CLOSE_PORT_SETUP_PS) ps"
foreach name [lsort [dict keys $swapped]] {
  puts "close_vt: swap $name [dict get $swapped $name] [[[$block findInst $name] getMaster] getName]"
}
summary after
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 20 -endpoint_path_count 1 -digits 1 -format end \
    > $reports/close_vt_$corner.txt
  report_checks -path_delay min -scenes $corner -group_path_count 20 -endpoint_path_count 1 -digits 1 -format end \
    >> $reports/close_vt_$corner.txt
}
set file [open $::env(VT_CLOSE_SWAPS) w]
foreach name [lsort [dict keys $swapped]] {
  puts $file "$name [dict get $swapped $name] [[[$block findInst $name] getMaster] getName]"
}
close $file
