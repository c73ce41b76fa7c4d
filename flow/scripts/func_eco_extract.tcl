# The input of a functional ECO's repair session, extracted in a session of its own: the extractor re-encodes
# the wires that it reads, and the repair session writes a database whose other wires are routed from.
set db $::env(ECO_INPUT)
source flow/scripts/load.tcl

extract_parasitics -ext_model_file $::env(KIT_RCX_RULES)
write_spef $::env(BUILD)/6_3_eco_$::env(ECO_MODE)_input.spef
