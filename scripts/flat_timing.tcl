# flat timing of oitc_top with its tiles as netlists, one mode and one corner a session
# usage: sta -no_init -no_splash -exit scripts/flat_timing.tcl, with FLAT_* set by scripts/flat_timing.py
suppress_msg 1212

proc fail {message} {
  puts "FAIL load: $message"
  exit 1
}

proc need_file {path} {
  if {![file readable $path]} { fail "$path does not exist" }
}

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set top_netlist $::env(FLAT_TOP_NETLIST)
set tile_netlist $::env(FLAT_TILE_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set tile_spef $::env(FLAT_TILE_SPEF)
set sdc sdc/oitc_top_$mode.sdc
set complete 1

# libraries and netlists
foreach lib $::env(FLAT_LIBS) {
  need_file $lib
  if {[catch { read_liberty $lib } message]} { fail $message }
}
foreach path [list $top_netlist $tile_netlist $sdc] { need_file $path }
foreach path [list $top_netlist $tile_netlist] {
  if {[catch { read_verilog $path } message]} { fail $message }
}
if {[catch { link_design oitc_top } message]} { fail $message }

# every leaf has a Liberty cell, and the tiles are netlists
set leaves 0
set unlinked {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} continue
  incr leaves
  if {[get_property $cell liberty_cell] eq "NULL"} {
    lappend unlinked "[get_full_name $cell] ([get_property $cell ref_name])"
  }
}
if {[llength $unlinked]} {
  fail "[llength $unlinked] instances have no Liberty cell: [join [lrange $unlinked 0 4] {, }]"
}
set tiles [get_cells -filter "ref_name == oitc_tile" *]
set tile_names [lsort [lmap tile $tiles { get_full_name $tile }]]
set hierarchical [lmap tile $tiles { get_property $tile is_hierarchical }]
if {[llength $tiles] != 8 || 0 in $hierarchical} {
  fail "expected eight oitc_tile netlist instances, found [llength $tiles]: $tile_names"
}
puts "loaded $leaves leaf instances, tiles [join $tile_names {, }]"

# parasitics: the top's own nets, then each tile instance by its path
# A name with a slash is written under another divider, so the reader takes the file's own.
proc read_parasitics {path {instance ""}} {
  need_file $path
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $path] 1]
  sta::set_path_divider $divider
  if {$instance eq ""} {
    set failed [catch { read_spef $path } message]
  } else {
    set failed [catch { read_spef -path $instance $path } message]
  }
  sta::set_path_divider /
  if {$failed} { fail "$path: $message" }
}

if {$top_spef eq "none" || $tile_spef eq "none"} {
  puts "INCOMPLETE parasitics: none read, wires count as zero"
  set complete 0
} else {
  read_parasitics $top_spef
  foreach instance $tile_names { read_parasitics $tile_spef $instance }
}

# constraints as sign-off reads them: propagated clocks, on-chip variation
# The port budgets count from the mean clock arrival, which here averages over the tiles' registers as well,
# so the reference pin can differ from the one of the top's own sign-off.
if {$::env(FLAT_CLOCKS) eq "ideal"} {
  puts "INCOMPLETE clocks: ideal"
  set complete 0
} else {
  set ::clock_tree_built 1
}
if {[catch { source $sdc } message]} { fail "$sdc: $message" }
if {$::env(FLAT_CLOCKS) ne "ideal"} {
  foreach clock [all_clocks] { set_propagated_clock $clock }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

if {$complete} {
  with_output_to_variable text { report_parasitic_annotation }
  regexp {Found (\d+) unannotated drivers} $text -> unannotated
  regexp {Found (\d+) partially unannotated drivers} $text -> partial
  if {![info exists unannotated] || ![info exists partial]} { fail "no parasitic annotation report" }
  # A driver whose net has no load, such as a tree's dummy load or an unread input, has no wire to annotate.
  set loaded 0
  if {$unannotated} {
    with_output_to_variable listed { report_parasitic_annotation -report_unannotated }
    set section ""
    foreach line [split $listed "\n"] {
      if {[regexp {Found \d+ unannotated} $line]} { set section none; continue }
      if {[regexp {Found \d+ partially} $line]} { set section partial; continue }
      set name [string trim $line]
      if {$section ne "none" || $name eq ""} continue
      set driver [get_pins -quiet $name]
      if {$driver ne ""} {
        set net [get_nets -quiet -of_objects $driver]
      } elseif {[get_ports -quiet $name] ne ""} {
        set net [get_nets -quiet $name]
      } else {
        fail "unannotated driver $name is neither a pin nor a port"
      }
      if {$net eq ""} continue
      set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
        [get_ports -quiet -of_objects $net -filter "direction == output"]]
      if {[llength $loads]} { incr loaded }
    }
    puts "parasitics: [expr {$unannotated - $loaded}] unannotated drivers have no load"
  }
  if {$loaded || $partial} {
    report_parasitic_annotation -report_unannotated > $out/unannotated.txt
    fail "$loaded loaded drivers without parasitics and $partial partly annotated, listed in $out/unannotated.txt"
  }
  puts "parasitics: every loaded driver annotated"
}

# figures
set tile_inputs [get_pins -of_objects $tiles -filter "direction == input"]
set tile_outputs [get_pins -of_objects $tiles -filter "direction == output"]
proc worst_through {side pins} {
  set worst ""
  foreach path [find_timing_paths -path_delay $side -through $pins -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return [expr {$worst eq "" ? "none" : [format %.1f $worst]}]
}

set figures {}
foreach {check side} {setup max hold min} {
  lappend figures $check [list [worst_slack -$side] [total_negative_slack -$side] \
    [worst_through $side $tile_inputs] [worst_through $side $tile_outputs]]
}

# reports
set report $out/paths.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap input_pins fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -fields {slew cap input_pins fanout} -digits 1 >> $report
puts "worst paths in $report"
set report $out/boundary.txt
report_checks -path_delay max -through $tile_inputs -group_path_count 3 -fields {slew cap input_pins} -digits 1 > $report
report_checks -path_delay max -through $tile_outputs -group_path_count 3 -fields {slew cap input_pins} -digits 1 >> $report
report_checks -path_delay min -through $tile_inputs -group_path_count 3 -fields {slew cap input_pins} -digits 1 >> $report
report_checks -path_delay min -through $tile_outputs -group_path_count 3 -fields {slew cap input_pins} -digits 1 >> $report
puts "paths across the tile boundary in $report"

set failed 0
foreach {check values} $figures {
  lassign $values wns tns into from
  puts [format "FIGURE %s %s %s wns %.1f ps tns %.1f ps into_tiles %s from_tiles %s" $mode $corner $check $wns $tns $into $from]
  if {$wns < 0} { set failed 1 }
}
if {$failed} {
  puts "FAIL $mode $corner: negative slack"
  exit 1
}
puts [expr {$complete ? "PASS $mode $corner" : "INCOMPLETE $mode $corner"}]
exit [expr {$complete ? 0 : 2}]
