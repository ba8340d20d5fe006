# the thread count is pinned per level (FLOW_THREADS in its settings), since results repeat only at one count
set_thread_count $::env(FLOW_THREADS)

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# slow and fast corners in one session, so that setup and hold are repaired together
define_corners slow fast
foreach lib $::env(SLOW_LIBS) { read_liberty -corner slow $lib }
set fast_libs $::env(FAST_LIBS)
if {[info exists ::env(MACRO_LIBS_FAST)]} {
  lappend fast_libs {*}$::env(MACRO_LIBS_FAST)
} elseif {[info exists ::env(MACRO_LIBS_SLOW)] && [llength $::env(MACRO_LIBS_SLOW)]} {
  error "open_corners: MACRO_LIBS_FAST is not set, so the macros would have no fast view"
}
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $::env(IN_DB)

# wire estimates: the platform's clock figure is a thin layer's, the tree is built on M5
source $::env(RC_TCL)
set_wire_rc -clock -layer M5

set_dont_use $::env(SYNTH_DONT_USE)
foreach flavour {LVT RVT SLVT} {
  if {$flavour ni $::env(PLACE_VT)} { set_dont_use *_ASAP7_75t_[string map {VT ""} $flavour] }
}
