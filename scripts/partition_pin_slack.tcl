set db $::env(MEASURE_DB)
source flow/scripts/load.tcl
set out $::env(MEASURE_OUT)
file mkdir $out
set mode $::env(PIN_SLACK_MODE)

set ::clock_tree_built 1
read_sdc constraints/$::env(LEVEL).$mode.sdc
set spef [file rootname $db].spef
if {![file exists $spef]} {
  puts "FAIL partition pin slack: $spef is missing"
  exit 1
}
read_spef $spef

# SIGNAL PINS OF EVERY PARTITION
# Setup and hold slack of the worst path through each pin, in ps. A pin that no path reaches reads as unconstrained.
set pins {}
foreach pin [get_pins -quiet u_slice*/*] {
  if {[get_property $pin is_clock]} continue
  set name [get_full_name $pin]
  if {[regexp {/(VDD|VSS)$} $name]} continue
  lappend pins $pin
}
if {![llength $pins]} {
  puts "FAIL partition pin slack: no partition pin found"
  exit 1
}
set handle [open $out/partition_pin_slack_${mode}_$corner.tsv w]
puts $handle "pin\tdirection\tsetup_ps\thold_ps"
set constrained 0
foreach pin $pins {
  set values {}
  foreach property {slack_max slack_min} {
    set slack [get_property $pin $property]
    if {$slack eq "" || abs($slack) > 1e6} {
      lappend values unconstrained
    } else {
      lappend values [format %.2f $slack]
      incr constrained
    }
  }
  puts $handle "[get_full_name $pin]\t[get_property $pin direction]\t[join $values \t]"
}
close $handle
if {!$constrained} {
  puts "FAIL partition pin slack: no path through a partition pin is timed in $mode at $corner"
  exit 1
}
puts "partition pin slack: [llength $pins] pins in $mode at $corner, $out/partition_pin_slack_${mode}_$corner.tsv"
