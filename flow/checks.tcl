# Checks of the placed design that stop the flow

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# legal placement
if {[catch {check_placement -verbose} message]} {
  lappend failures "placement: $message"
}

# macros inside the core, on the manufacturing grid, fixed and apart
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
puts "checks: [llength $macros] macros"

# every supply pin on its supply net
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unconnected
      if {$unconnected <= 10} {
        puts "checks: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$unconnected} {
  lappend failures "$unconnected supply pins are unconnected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -dont_require_terminals} message]} {
    lappend failures "power grid of $net: $message"
  }
}

# constraints: every endpoint timed
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
set report [sta::redirect_string_end]
puts -nonewline $report
if {[regexp {WARNING|unconstrained|unclocked} $report]} {
  lappend failures "constraints leave endpoints unconstrained or unclocked"
}

# setup at the slow corner in func, ideal clocks
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 3
report_wns
report_tns
puts "checks: [llength [$block getInsts]] instances"

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL: $failure"
  }
  exit 1
}
puts "checks: pass"
