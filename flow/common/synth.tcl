yosys -import

set top $::env(DESIGN)
set out $::env(BUILD_DIR)
set slow_lib [lindex $::env(SYNTH_LIBS) 0]

# LIBRARIES
foreach lib $::env(SYNTH_LIBS) {
  read_liberty -lib $lib
}

set dont_use {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $cell
}

# ELABORATION
# Assertions stay in the RTL for the benches; synthesis skips them.
set slang_args [list --ignore-assertions --keep-hierarchy --top $top]
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# COARSE
synth -top $top -flatten -run :fine
opt -fast -full
memory_map
opt -full
techmap
opt -fast

# REGISTER NAMES
# Single-bit nets first, so that every flop takes the name of the bit it drives.
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}
opt_clean -purge

# MAPPING
dfflibmap -liberty $slow_lib {*}$dont_use
opt

set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $file "set_load $::env(ABC_LOAD_FF)"
close $file

set period_ps [expr {round($::env(CLOCK_PERIOD) * 1000)}]
abc -script $::env(FLOW_DIR)/common/abc_delay.script -liberty $slow_lib {*}$dont_use \
  -constr $constraints -D $period_ps
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO

# CHECKS AND OUTPUT
tee -o $out/synth_check.txt check -assert -mapped
tee -o $out/synth_stat.txt stat -liberty $slow_lib
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v.tmp

# The slang front end hands a blackbox's loop variables down as parameters,
# which its hardened views do not have.
set file [open $out/synth.v.tmp]
set netlist [read $file]
close $file
foreach module $::env(SYNTH_BLACKBOXES) {
  regsub -all "\n  $module #\\(\[^;\]*?\n  \\) " $netlist "\n  $module " netlist
}
set file [open $out/synth.v w]
puts -nonewline $file $netlist
close $file
file delete $out/synth.v.tmp
