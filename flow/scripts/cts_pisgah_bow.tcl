# MACRO CLOCK PINS
# The tree builder would put the register files on a macro tree of their own, clocked well before the
# registers around them. Their clock pins are taken off before the tree and hung on the leaf net of the
# nearest register of the same net afterwards.
set block [ord::get_db_block]
if {$cts_step eq "before"} {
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
      if {$clock eq "NULL"} continue
      lassign [$clock getAvgXY] found sx sy
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $clock
        set best_distance $distance
      }
    }
    $iterm connect [$best getNet]
    puts [format "%s/%s on %s, %.1f um from its register" $name $pin [[$best getNet] getName] \
      [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
  }
}
