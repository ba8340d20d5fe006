source flow/common/open.tcl
set writing_views 1
set prefix $::env(VIEW_PREFIX)

# A routed level is timed on its tree and its own corner's parasitics, a placed one on an ideal clock.
if {[info exists ::env(VIEW_SPEF)]} {
  set clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(VIEW_SPEF)
} else {
  read_sdc $::env(FLOW_SDC)
  estimate_parasitics -placement
}

# timing view of one corner
# Each corner is written in a session of its own, because with several corners loaded the fast view
# takes the slow corner's clock to output.
write_timing_model -library_name [file tail $prefix]_$::env(VIEW_ROLE) ${prefix}_$::env(VIEW_ROLE).lib

# abstract, every layer in use blocked over the whole block, then cut to its routing layers and to
# what the top may use over the tile
if {$::env(VIEW_ROLE) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(B)/views/[file tail $prefix]_raw.lef
}
