set_thread_count $::env(FLOW_THREADS)

# LIBERTY OF ONE CORNER
# The kit's Liberty has timing groups on output ports that the reader warns about on every cell.
suppress_message STA 1212
set corner SS
if {[info exists ::env(FLOW_CORNER)]} {
  set corner $::env(FLOW_CORNER)
}
set extra_libs {}
if {[info exists ::env(FLOW_EXTRA_LIBS_$corner)]} {
  set extra_libs $::env(FLOW_EXTRA_LIBS_$corner)
}
foreach lib [concat $::env(KIT_LIBS_$corner) $extra_libs] {
  read_liberty $lib
}

# DATABASE
if {[info exists db]} {
  read_db $db
  source $::env(KIT_RC)
  set_dont_use $::env(KIT_DONT_USE)
}
