yosys -import

set top $::env(DESIGN_TOP)
set build $::env(BUILD)
set reports $::env(REPORTS)

set liberty_args {}
foreach lib $::env(KIT_LIBS_SS) {
  lappend liberty_args -liberty $lib
}
set dont_use_args {}
foreach cell $::env(KIT_DONT_USE) {
  lappend dont_use_args -dont_use $cell
}

# CELL AND MACRO MODELS
# Cells that the RTL wrappers instantiate (clock gates, clock muxes) and macros stay black boxes.
foreach lib [concat $::env(KIT_LIBS_SS) $::env(SYNTH_EXTRA_LIBS)] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# RTL
set slang_args [list --top $top -D SYNTHESIS --keep-hierarchy --ignore-assertions]
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend slang_args --blackboxed-module $module
}
foreach parameter $::env(SYNTH_PARAMETERS) {
  lappend slang_args -G $parameter
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# GENERIC SYNTHESIS
# Units stay separate modules until after mapping, so that each unit's cells can be counted.
if {!$::env(SYNTH_KEEP_UNITS)} {
  flatten
}

# REGISTER ARRAYS
# Arrays become flip-flops word by word here, because synth's memory passes would merge fixed-address
# words into wider ones and name the flip-flops after the merged words.
yosys proc
memory -nowiden
synth -top $top -noabc
opt -purge

# REGISTER NAMES
# Each flip-flop is named after the RTL register bit that it drives.
splitnets
yosys rename -wire t:*DFF*

# MAPPING
dfflibmap -liberty $::env(KIT_SEQ_LIB_SS) {*}$dont_use_args
opt
setundef -zero

set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell $::env(SYNTH_ABC_DRIVER)"
puts $constraints "set_load $::env(SYNTH_ABC_LOAD_FF)"
close $constraints
abc -D $::env(SYNTH_CLOCK_PERIOD_PS) {*}$liberty_args {*}$dont_use_args -constr $build/abc.constr

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(KIT_TIE_HI) -locell {*}$::env(KIT_TIE_LO)
insbuf -buf {*}$::env(KIT_MIN_BUF)
check -assert -mapped

# CELLS BY UNIT
tee -o $reports/synth_stat.txt stat -top $top {*}$liberty_args
tee -q -o $reports/synth_stat.json stat -json -top $top {*}$liberty_args
source flow/scripts/synth_report.tcl

# FLAT NETLIST
flatten
opt_clean -purge

# Black-box instances lose the parameters that the RTL gave them, because their views have none.
foreach module $::env(SYNTH_BLACKBOXES) {
  tee -q -o $build/blackbox_cells.il dump t:$module
  set dump [open $build/blackbox_cells.il]
  set names {}
  foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} [read $dump]] {
    lappend names $name
  }
  close $dump
  foreach name [lsort -unique $names] {
    setparam -unset $name t:$module
  }
}
tee -o $reports/synth_flat_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.tmp.v
