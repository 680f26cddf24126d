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

# The timer lists an output port that carries a generated clock, and a pin reached only under
# set_max_delay from an unclocked input, as unconstrained. Those two kinds are let through here,
# each after its own test; every other line of the report fails the stage.
set section ""
set listed {}
set expected 0
foreach line [split $report "\n"] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[regexp {^Warning: There (?:is|are) (\d+) unconstrained endpoints?\.$} $line -> expected]} {
    set section unconstrained
  } elseif {[regexp {^Warning: } $line]} {
    set section other
    lappend failures "constraints: [string range $line 9 end]"
  } elseif {$section eq "unconstrained" && [regexp {^\s+(\S+)$} $line -> name]} {
    lappend listed $name
  } elseif {$section ne "other"} {
    lappend failures "constraints: line not understood: $line"
  }
}
if {[llength $listed] != $expected} {
  lappend failures "constraints: $expected unconstrained endpoints announced, [llength $listed] listed"
}

proc generated_clock_port {port} {
  if {[get_property $port direction] ne "output"} {
    return 0
  }
  foreach clock [all_clocks] {
    if {[get_property $clock is_generated] && [get_full_name $port] in [get_full_name [get_property $clock sources]]} {
      return 1
    }
  }
  return 0
}

# Returns why some path into the endpoint is not bounded, or "" when every startpoint behind it
# reaches it only through a clock's timing check or a path-delay exception.
proc unbounded_path {endpoint} {
  set startpoints [get_fanin -to $endpoint -startpoints_only -flat]
  if {![llength $startpoints]} {
    return "nothing drives it"
  }
  foreach start $startpoints {
    set ends [find_timing_paths -from $start -to $endpoint -path_delay max -unconstrained \
      -group_path_count 4 -endpoint_path_count 4]
    if {![llength $ends]} {
      return "no timed path from [get_full_name $start]"
    }
    foreach end $ends {
      if {[$end is_unconstrained] || !([$end is_check] || [$end is_path_delay])} {
        return "the path from [get_full_name $start] is not bounded"
      }
    }
  }
  return ""
}

foreach name $listed {
  set port [get_ports -quiet $name]
  if {[llength $port] && [generated_clock_port $port]} {
    puts "checks: $name is the source of a generated clock, a clock output"
    continue
  }
  set pin [expr {[llength $port] ? $port : [get_pins -quiet $name]}]
  if {![llength $pin]} {
    lappend failures "constraints: unconstrained endpoint $name names nothing"
    continue
  }
  set reason [unbounded_path $pin]
  if {$reason ne ""} {
    lappend failures "constraints: $name is unconstrained, $reason"
  } else {
    puts "checks: $name is bounded on every path into it"
  }
}

# setup at the slow corner in func, ideal clocks
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 3
report_wns
report_tns
# Clock gates beside their registers
set gate_count 0
set gate_worst 0.0
set gate_worst_name ""
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
    continue
  }
  set pins [gated_clock_pins [[$inst findITerm GCLK] getNet]]
  if {![llength $pins]} {
    lappend failures "clock gate [$inst getName] drives no register"
    continue
  }
  lassign [pins_centre $pins] x y
  lassign [[$inst findITerm GCLK] getAvgXY] found gx gy
  set distance [expr {(abs($gx - $x) + abs($gy - $y)) / double($dbu)}]
  incr gate_count
  if {$distance > $gate_worst} {
    set gate_worst $distance
    set gate_worst_name "[$inst getName] ([llength $pins] registers)"
  }
}
if {$gate_count} {
  puts [format "checks: %d clock gates, largest distance from a gate to its registers' centre %.1f um, %s" \
    $gate_count $gate_worst $gate_worst_name]
}

puts "checks: [llength [$block getInsts]] instances"

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL: $failure"
  }
  exit 1
}
puts "checks: pass"
