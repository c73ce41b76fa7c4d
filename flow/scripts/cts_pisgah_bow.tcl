# MACRO CLOCK PINS
# The tree builder would put the register files on a macro tree of their own, clocked well before the
# registers around them. Their clock pins are taken off before the tree. Afterwards each gets a leaf
# buffer of its own, of the same cell and fed from the same net as the leaf buffer of the nearest register,
# because a clock pin of 25 fF hung on a register leaf net slowed that net's edges past 60 ps. A faster cell
# put the macros ahead of their registers, and the skew schedule's buffer then took them 60 ps behind.
set block [ord::get_db_block]
if {$cts_step eq "before"} {
  # Registers that the floorplan placed by script are free from here on.
  set released 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
      incr released
    }
  }
  puts "registers released from their floorplan places: $released"

  # TEST CLOCK PORT BUFFER
  # The port buffering skips clk_test, which the functional SDC holds at 0.
  set port [$block findBTerm clk_test]
  set port_net [$port getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)] clk_test_port_buffer]
  set buffered [odb::dbNet_create $block clk_test_buffered]
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $buffered
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  $buffer setLocation [$pin_box xMin] [expr {[$pin_box yMax] + 2 * [$block getDbUnitsPerMicron]}]
  $buffer setPlacementStatus PLACED

  # TEST MODE AND TEST CLOCK FANOUT
  # test_mode and clk_test are held by case analysis in the functional SDC, which repair leaves alone, so the
  # cases are lifted for one repair of their nets from the south pins to the clock muxes and the partitions.
  unset_case_analysis [get_ports {test_mode clk_test}]
  estimate_parasitics -placement
  repair_design
  set_case_analysis 0 [get_ports {test_mode clk_test}]

  set ::macro_clock_pins {}
  foreach inst [$block getInsts] {
    if {![string match fakeregfile_* [[$inst getMaster] getName]]} continue
    foreach pin {wclk rclk} {
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      set registers {}
      foreach sink [$net getITerms] {
        set master [[$sink getInst] getMaster]
        if {[$master isBlock] || [[$sink getMTerm] getName] ne $::env(KIT_CLOCK_PIN)} continue
        lappend registers [[$sink getInst] getName]
      }
      if {![llength $registers]} {
        error "[$inst getName]/$pin shares its clock net [$net getName] with no register"
      }
      lappend ::macro_clock_pins [list [$inst getName] $pin $registers]
      $iterm disconnect
    }
  }
  puts "macro clock pins taken off the tree: [llength $::macro_clock_pins]"
} else {
  foreach entry $::macro_clock_pins {
    lassign $entry name pin registers
    set inst [$block findInst $name]
    set iterm [$inst findITerm $pin]
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance 0
    foreach register $registers {
      set sink [$block findInst $register]
      set clock [$sink findITerm $::env(KIT_CLOCK_PIN)]
      if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
      set driver [[$clock getNet] getFirstOutput]
      if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} continue
      lassign [$clock getAvgXY] found sx sy
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $clock
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "$name/$pin: no register of its clock net hangs on a leaf buffer"
    }
    set driver [[$best getNet] getFirstOutput]
    set input [[$driver getInst] findITerm A]
    set master [[$driver getInst] getMaster]
    set tag [string map {. _ / _ [ _ ] _} "${name}_$pin"]
    set buffer [odb::dbInst_create $block $master clkleaf_buffer_$tag]
    set net [odb::dbNet_create $block clkleaf_$tag]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$input getNet]
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    puts [format "%s/%s on its own %s from %s, %.1f um from its register" $name $pin [$master getName] \
      [[$input getNet] getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
  }
}
