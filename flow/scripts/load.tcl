set_thread_count $::env(FLOW_THREADS)

# LIBERTY
# The kit's Liberty has timing groups on output ports that the reader warns about on every cell.
# Repair stages load SS and FF together, every other session one corner.
suppress_message STA 1212
set corners SS
if {[info exists ::env(FLOW_CORNERS)]} {
  set corners $::env(FLOW_CORNERS)
} elseif {[info exists ::env(FLOW_CORNER)]} {
  set corners [list $::env(FLOW_CORNER)]
}
set corner [lindex $corners 0]
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach lib_corner $corners {
  set extra_libs {}
  if {[info exists ::env(FLOW_EXTRA_LIBS_$lib_corner)]} {
    set extra_libs $::env(FLOW_EXTRA_LIBS_$lib_corner)
  }
  foreach lib [concat $::env(KIT_LIBS_$lib_corner) $extra_libs] {
    if {[llength $corners] > 1} {
      read_liberty -corner $lib_corner $lib
    } else {
      read_liberty $lib
    }
  }
}

# DATABASE
if {[info exists db]} {
  read_db $db
  source $::env(KIT_RC)
  set_dont_use $::env(KIT_DONT_USE)
}

# EXTRACTED PARASITICS
# extract_parasitics keeps its result in the database and gives the timer nothing: a session that times on
# the extraction writes it as SPEF and reads it back, into every corner that it loaded.
proc extract_for_timing {spef} {
  global corners
  extract_parasitics -ext_model_file $::env(KIT_RCX_RULES)
  write_spef $spef
  if {[llength $corners] > 1} {
    foreach scene $corners {
      read_spef -corner $scene $spef
    }
  } else {
    read_spef $spef
  }
}
