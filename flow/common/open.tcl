# the thread count is pinned per level (FLOW_THREADS in its settings), since results repeat only at one count
set_thread_count $::env(FLOW_THREADS)

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# the slow corner, unless a stage names another
set corner_libs [expr {[info exists ::env(CORNER_LIBS)] ? $::env(CORNER_LIBS) : $::env(SLOW_LIBS)}]
foreach lib $corner_libs { read_liberty $lib }
if {[info exists ::env(IN_DB)] && [string match *.odb $::env(IN_DB)]} {
  read_db $::env(IN_DB)
} else {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) [expr {[info exists ::env(MACRO_LEFS)] ? $::env(MACRO_LEFS) : ""}]] {
    read_lef $lef
  }
}

# wire estimates: the platform's clock figure is a thin layer's, the tree is built on M5
source $::env(RC_TCL)
set_wire_rc -clock -layer M5

set_dont_use $::env(SYNTH_DONT_USE)
foreach flavour {LVT RVT SLVT} {
  if {$flavour ni $::env(PLACE_VT)} { set_dont_use *_ASAP7_75t_[string map {VT ""} $flavour] }
}
