yosys -import

set build $::env(BUILD)

# CELL MODELS
# Flip-flops and clock gates stay black boxes, so that every one of them becomes a cut point below.
foreach lib $::env(KIT_LIBS_SS) {
  if {[string match *_SEQ_* [file tail $lib]]} {
    read_liberty -lib $lib
  } else {
    read_liberty -ignore_miss_func $lib
  }
}

# NETLISTS
read_verilog $build/1_synth.v
yosys rename $::env(DESIGN_TOP) gate
write_json $build/func_eco_netlist.json
read_verilog $::env(FUNC_ECO_NETLIST)
yosys rename $::env(DESIGN_TOP) gold
hierarchy -check
flatten -noscopeinfo gold gate

# CUT POINTS
# Each flip-flop and clock gate turns into ports named after its instance and pin: its outputs become
# inputs shared by both netlists, its inputs become outputs compared one by one.
expose -evert gold/t:*ASAP7* gate/t:*ASAP7*

# A compared output must not be read inside its own netlist, or equiv_make would let the logic behind it
# read the gold value and prove a changed register equal.
insbuf -buf {$_BUF_} A Y gold gate
yosys rename -hide gold/* gold/x:* %d
yosys rename -hide gate/* gate/x:* %d

# FUNCTIONS
equiv_make gold gate equiv
tee -q -o $::env(REPORTS)/func_eco_equiv_simple.txt equiv_simple -short equiv
tee -o $build/func_eco_status.txt equiv_status equiv
