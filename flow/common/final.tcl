source flow/common/open.tcl
set base [file rootname $::env(OUT_DB)]

# The database, the DEF and the netlist are written before extraction, which drops the router's patches.
global_connect
write_db $::env(OUT_DB)
write_def $base.def

# the netlist without taps, fill and decap
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $base.v

# The platform has one set of extraction rules, so every corner's SPEF is the same extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
foreach corner {slow typical fast} {
  write_spef ${base}_$corner.spef
}
