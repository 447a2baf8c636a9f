# Yosys synthesis of one level

yosys -import
source flow/lib/platform.tcl
source flow/$::env(LEVEL)/setup.tcl

set out $::env(OUT_DIR)
set top $cfg(top)
file mkdir $out/reports

# Collect the slow corner's Liberty: every Vt for logic, one for flops
set libs [platform_libs ss $cfg(vts)]
set flop_lib [platform_libs ss $cfg(flop_vt) SEQ]
set lib_args {}
foreach lib $libs {
  lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach pattern $cfg(dont_use) {
  lappend dont_use_args -dont_use $pattern
}

# Read cells and macros as black boxes
read_liberty -overwrite -setattr liberty_cell -lib {*}$libs
if {"RVT" ni $cfg(vts)} {
  read_liberty -overwrite -setattr liberty_cell -lib {*}[platform_libs ss RVT SEQ]
}
read_liberty -overwrite -setattr liberty_cell -lib {*}[macro_libs $cfg(macros)]

# Elaborate the RTL
read_slang -D SYNTHESIS --ignore-assertions --top $top {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# Run generic synthesis flat. Adders get a Kogge-Stone carry tree and no
# full-adder cells, since the kit's adder map gives slower paths.
# A level may keep registers out of memory read ports: merged into the
# read port of a case statement's ROM, a register loses its RTL name, and
# sign-off's RTL check cannot pair it.
set synth_args {}
if {[info exists cfg(synth_keep_rom_registers)] && $cfg(synth_keep_rom_registers)} {
  lappend synth_args -nordff
}
synth -top $top -flatten {*}$synth_args -run :fine
synth -top $top -run fine: -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
renames -wire
opt -purge

# Map flops, then logic
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt
setundef -zero
set constr [open $out/abc.constr w]
puts $constr "set_driving_cell BUFx2_ASAP7_75t_[vt_tag $cfg(flop_vt)]"
puts $constr "set_load 3.898"
close $constr
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$lib_args {*}$dont_use_args \
  -constr $out/abc.constr -D $cfg(clock_period)

# Tie constants and split buses
splitnets
opt_clean -purge
set tie [vt_tag $cfg(flop_vt)]
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$tie H -locell TIELOx1_ASAP7_75t_$tie L
insbuf -buf BUFx2_ASAP7_75t_$tie A Y

# Check and write
tee -o $out/reports/synth_check.txt check
tee -o $out/reports/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v.tmp
file rename -force $out/synth.v.tmp $out/synth.v
