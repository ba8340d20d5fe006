yosys -import

set build $::env(B)
set libs $::env(SLOW_LIBS)
set liberty_args {}
foreach lib $libs { lappend liberty_args -liberty $lib }
set dont_use_args {}
foreach cell $::env(SYNTH_DONT_USE) { lappend dont_use_args -dont_use $cell }
foreach flavour {LVT RVT SLVT} {
  if {$flavour ni $::env(SYNTH_VT)} { lappend dont_use_args -dont_use *_ASAP7_75t_[string map {VT ""} $flavour] }
}

# kit cells as black boxes
foreach lib $libs { read_liberty -overwrite -setattr liberty_cell -lib $lib }

# elaborate
set hierarchy_args [expr {[llength $::env(SYNTH_KEEP_MODULES)] ? "--best-effort-hierarchy" : ""}]
read_slang -D SYNTHESIS --compat=vcs --ignore-assertions {*}$hierarchy_args --top $::env(DESIGN) {*}$::env(RTL)
setattr -unset init
hierarchy -check -top $::env(DESIGN)

# Modules kept whole: the flush chain's east merge is kept apart so that synthesis cannot fold the east
# bank's read data and the incoming chain into the west bank's gate, which takes both buses across the tile.
foreach module $::env(SYNTH_KEEP_MODULES) { setattr -mod -set keep_hierarchy 1 "$module$*" }

# Coarse synthesis, flat. -nordff keeps the registers around each table where the RTL put them: merged
# into a ROM's read port, the colour loop's register moved behind the transmittance table.
synth -flatten -top $::env(DESIGN) -run :fine -nordff
opt -purge

# adders go to abc as plain logic, since the kit's full adder map is slow at this clock
synth -top $::env(DESIGN) -run fine:check -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# flops keep their register names; dont_use leaves only flops that have a scan twin
yosys rename -wire {t:$_*DFF*}
dfflibmap -liberty $::env(SEQ_LIB) {*}$dont_use_args
opt

# abc's driver and load as the platform sets them: a buffer, and four buffer inputs
setundef -zero
set constraints $build/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $file "set_load 3.898"
close $file
abc -script $::env(SYNTH_ABC_SCRIPT) {*}$liberty_args {*}$dont_use_args -constr $constraints -D $::env(SYNTH_PERIOD_PS)

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIE_HI) -locell {*}$::env(TIE_LO)
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

tee -o $build/reports/synth_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
