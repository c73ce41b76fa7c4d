set checks {constraints endpoints macros supplies}
if {[info exists ::env(CHECK_LIST)]} {
  set checks $::env(CHECK_LIST)
}
set failures 0

proc fail {message} {
  global failures
  puts "FLOW CHECK FAILED: $message"
  incr failures
}

# DESIGN
# The flow's database, or a bad input made by hand as DEF or Verilog.
if {[info exists ::env(CHECK_DEF)] || [info exists ::env(CHECK_VERILOG)]} {
  read_lef $::env(KIT_TECH_LEF)
  foreach lef [concat $::env(KIT_CELL_LEFS) $::env(CHECK_LEFS)] {
    read_lef $lef
  }
  source flow/scripts/load.tcl
  if {[info exists ::env(CHECK_DEF)]} {
    read_def $::env(CHECK_DEF)
  } else {
    read_verilog $::env(CHECK_VERILOG)
    link_design $::env(CHECK_TOP)
  }
} else {
  set db $::env(CHECK_DB)
  source flow/scripts/load.tcl
}
set block [ord::get_db_block]

# CONSTRAINTS THAT MATCH NOTHING
# The SDC reader only warns when a name matches nothing, so its messages are caught and judged here.
if {"constraints" in $checks || "endpoints" in $checks} {
  utl::teeStringBegin
  read_sdc $::env(CHECK_SDC)
  set messages [utl::teeStringEnd]
  if {"constraints" in $checks} {
    set unmatched 0
    foreach line [split $messages "\n"] {
      if {[regexp -nocase {not found|matched nothing|matches nothing} $line]} {
        fail "constraint matches nothing: $line"
        incr unmatched
      }
    }
    puts "constraints: $unmatched names in $::env(CHECK_SDC) match nothing"
  }
}

# UNCONSTRAINED ENDPOINTS
if {"endpoints" in $checks} {
  if {[check_setup -verbose -unconstrained_endpoints]} {
    puts "endpoints: every endpoint is constrained"
  } else {
    fail "unconstrained endpoints, listed above"
  }
}

# MACROS
# Placed, inside the die, on the manufacturing grid, in a legal orientation, and clear of each other.
if {"macros" in $checks} {
  set die [$block getDieArea]
  set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {PLACED FIXED LOCKED FIRM}} {
      fail "macro $name is not placed"
      continue
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] \
          || [$box yMax] > [$die yMax]} {
      fail "macro $name lies outside the die"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
      fail "macro $name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni $::env(KIT_MACRO_ORIENTATIONS)} {
      fail "macro $name has orientation [$inst getOrient]"
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set first [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set second [[lindex $macros $j] getBBox]
      if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] \
            && [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
        fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
      }
    }
  }
  puts "macros: [llength $macros] checked"
}

# SUPPLIES
# Every supply pin must be on a net once the level's connection rules have been applied again.
if {"supplies" in $checks} {
  source flow/scripts/supply_connect.tcl
  set loose 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        if {$loose < 10} {
          fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
        incr loose
      }
    }
  }
  if {$loose > 10} {
    fail "[expr {$loose - 10}] more unconnected supply pins"
  }
  puts "supplies: $loose unconnected supply pins"
}

if {$failures > 0} {
  puts "flow checks: $failures failed"
  exit 1
}
puts "flow checks: $checks passed"
