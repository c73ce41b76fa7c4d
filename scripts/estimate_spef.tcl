suppress_message STA 1212
foreach lib $::env(SPEF_LIBS) {
  read_liberty $lib
}
read_db $::env(SPEF_DB)
source $::env(KIT_RC)
estimate_parasitics -placement -spef_file $::env(SPEF_OUT).part
file rename -force $::env(SPEF_OUT).part $::env(SPEF_OUT)
