# writes a level's netlist from its database without the cells that have no signal pins, as sign-off's export does
# usage: openroad -no_init -exit scripts/write_netlist.tcl, with IN_DB and OUT_V set
read_db $::env(IN_DB)

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach pin [$master getMTerms] { incr signals [expr {[$pin getSigType] ni {POWER GROUND}}] }
    if {!$signals} { lappend physical [$master getName] }
  }
}

file mkdir [file dirname $::env(OUT_V)]
write_verilog -remove_cells $physical $::env(OUT_V)
puts "wrote $::env(OUT_V) from $::env(IN_DB)"
