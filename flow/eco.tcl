# Last repair on the routed and filled database, at the sign-off's corners
source [file join [file dirname [info script]] scenes.tcl]

load_scenes $::build/pnr/5_final.odb
propagate_clocks
set block [ord::get_db_block]
routing_layers
read_corner_spefs $::build/pnr/5_final.spef
report_scenes eco_start

proc worst_slack {delay corner} {
  set worst 1e9
  foreach mode $::modes {
    foreach {group slack} [scene_slacks ${mode}_$corner $delay] {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

set setup [worst_slack max slow]
set hold [worst_slack min fast]
puts [format "eco: worst setup %.3f ns at the slow corner, worst hold %.3f ns at the fast corner" $setup $hold]

# clock nets over 80% of the transition limit on their routed wires
proc slow_clock_nets {aim} {
  set_scene func_slow
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[tree_net $net] && [net_slew $net] > $aim} {
      incr count
    }
  }
  return $count
}
# The sign-off also holds register clock pins to 150 ps at the typical corner, which the leaf nets
# of buf_1 reach at about 0.275 ns at the slow one (146 ps against 0.268 ns with an aim of 90%).
set clock_aim [expr {0.8 * $::clock_slew_limit}]
set slow_clocks [slow_clock_nets $clock_aim]
puts [format "eco: %d clock nets over %.3f ns at the slow corner" $slow_clocks $clock_aim]

# Signal nets with pins but no wire. A repair that is timed in full and taken back leaves the
# nets it had changed without their detailed wires and unmarked for the incremental router (267
# nets in run 018's first build), so each is touched once, which makes the session route it again.
# Nets that reach a port lie on the pad's bond pin and have no wire of their own.
proc unwired_nets {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getWire] ne "NULL" || [llength [$net getBTerms]] || [llength [$net getITerms]] < 2} {
      continue
    }
    lappend found $net
  }
  return $found
}

proc touch_unwired {} {
  set nets [unwired_nets]
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![[$iterm getInst] isDoNotTouch]} {
        $iterm disconnect
        $iterm connect $net
        break
      }
    }
  }
  puts "eco: [llength $nets] nets without wires routed again"
  return [llength $nets]
}

# The changed cells legalized and routed, antennas, fillers and the router's checker
proc route_changes {} {
  detailed_placement
  check_placement
  touch_unwired
  global_route -end_incremental
  detailed_route -output_drc $::build/pnr/6_eco_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5
  repair_routed_antennas $::build/pnr/6_eco_drc.rpt
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement
  drt::check_drc -output_file $::build/pnr/6_eco_drc.rpt
  puts "eco: [router_markers $::build/pnr/6_eco_drc.rpt] markers from the router's checker"
  puts "eco: [check_antennas -report_file $::build/pnr/6_antenna.rpt] nets over the antenna ratio"
}

# Cell area, fillers and pads aside, in um2
proc cell_area {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isCore] && [$master getType] ne "CORE_SPACER"} {
      set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
  }
  return $area
}
set area_before [cell_area]

# Repair where needed, then power recovery: every cell whose paths keep more than the margin is
# downsized, on the extracted wires, and the router lays only the nets of the changed cells again.
# The margin is the one the repair on the global routes keeps for wires still to be routed (0.3 ns
# there, where every net was new); here only the changed cells' nets are routed again, and they
# keep their places, so a third of it is kept. Hold is repaired after it, since a smaller driver
# also speeds up the path into its own input.
set recovery_margin 0.1
remove_fillers
global_route -start_incremental
size_clock_drivers func_slow $clock_aim eco {}

# Output port paths: the hold cells that flow/port_slack.tcl and scripts/port_hold_trade.py find in
# excess, judging one corner at a time, come off first, so that the repair below and its second
# round after routing see the paths as they will be. remove_buffers with an empty or unmatched list
# strips every buffer, so each name is checked first.
set channel [open $::env(PORT_CHANGES)]
set port_cells [lsearch -all -inline -not -exact [split [string trim [read $channel]] "\n"] ""]
close $channel
foreach name $port_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![string match hold* $name]} {
    fail "eco: $name is not a hold cell of this database"
  }
}
puts "eco: [llength $port_cells] hold cells to take off the output port paths"
if {[llength $port_cells]} {
  remove_buffers {*}$port_cells
}
if {$setup < 0.0} {
  repair_timing -setup -setup_margin 0.05
}
repair_design -cap_margin 20 -slew_margin 20
set setup_repaired [worst_slack max slow]
if {$setup_repaired >= 0.0} {
  repair_timing -recover_power 100 -setup_margin $recovery_margin
  repair_design -cap_margin 20 -slew_margin 20
} else {
  puts [format "eco: no power recovery, setup still %.3f ns at the slow corner" $setup_repaired]
}
repair_timing -hold -hold_margin 0.03
route_changes

# A downsized driver on a long net can come out of the router slower or more loaded than its
# estimate (0.47 ns late on a 0.48 pF blitter net in one trial, 350 fF against the 300 fF limit in
# another), so the new wires are repaired once more where they miss.
extract_routed $::build/pnr/6_eco.spef
set setup [worst_slack max slow]
set hold [worst_slack min fast]
puts [format "eco: worst setup %.3f ns at the slow corner, worst hold %.3f ns at the fast corner after power recovery" $setup $hold]
set before [netlist_signature]
remove_fillers
global_route -start_incremental
repair_design -cap_margin 20 -slew_margin 20
if {$setup < 0.0} {
  repair_timing -setup -setup_margin 0.05
}
if {$hold < 0.0} {
  repair_timing -hold -hold_margin 0.03
}
if {[netlist_signature] ne $before || [llength [unwired_nets]]} {
  puts "eco: the routed power recovery was repaired again"
  route_changes
} else {
  global_route -end_incremental
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement
}
set area_after [cell_area]
puts [format "eco: cell area %.0f um2 before the last repair and power recovery, %.0f um2 after (%+.2f%%)" \
  $area_before $area_after [expr {100.0 * ($area_after - $area_before) / $area_before}]]

set unwired [llength [unwired_nets]]
if {$unwired} {
  fail "eco: $unwired signal nets have no wires"
}
write_db $::build/pnr/6_eco.odb
file copy -force $::build/pnr/6_eco.odb $::build/pnr/final.odb
write_def $::build/pnr/final.def
write_verilog -remove_cells $::bond_pad $::build/pnr/final.v

extract_routed $::build/pnr/final.spef
puts [format "final: %d clock nets over %.3f ns at the slow corner" [slow_clock_nets $clock_aim] $clock_aim]
report_scenes final
report_hold_cells final
