# nets that hold repair must leave alone
# Each port in CTS_HOLD_KEEP_PORTS loses its net and the net after its input buffer to dont_touch
# while hold is repaired: a hold buffer there lands on the port's setup path in every mode.
proc hold_keep_nets {} {
  set nets {}
  if {![info exists ::env(CTS_HOLD_KEEP_PORTS)]} { return $nets }
  foreach name $::env(CTS_HOLD_KEEP_PORTS) {
    set net [get_nets [[[[ord::get_db_block] findBTerm $name] getNet] getName]]
    lappend nets $net
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[string match BUF* [get_property $cell ref_name]]} {
        lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      }
    }
  }
  return $nets
}

# The tile's views carry its nominal constraints, and flat timing with the 5% derates needs about
# 11 ps more hold at a tile's inputs at FF (own-flat timing record). While hold is repaired, the tiles'
# hold constraints are scaled by CTS_TILE_HOLD_DERATE, which the flow alone sets.
proc repair_hold_keeping {args} {
  set keep [hold_keep_nets]
  if {[llength $keep]} {
    set_dont_touch $keep
    puts "hold repair leaves [llength $keep] nets alone: [join [lmap net $keep { get_full_name $net }]]"
  }
  set tiles [get_cells -quiet -filter "ref_name == $::env(TILE_CELL)" *]
  set_timing_derate -cell_check -early $::env(CTS_TILE_HOLD_DERATE) $tiles
  puts "hold repair scales the hold checks of [llength $tiles] tiles by $::env(CTS_TILE_HOLD_DERATE)"
  repair_timing -hold {*}$args
  set_timing_derate -cell_check -early 1.0 $tiles
  if {[llength $keep]} { unset_dont_touch $keep }
}
