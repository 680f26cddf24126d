# Scan chains stitched by placement: four in the southern half of the flops to the status pins, four in the northern half to out_data[3:0]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_en_net [pad_net scan_en p2c]
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
set lockup_master [[ord::get_db] findMaster $::scan_lockup_cell]
set mux_master [[ord::get_db] findMaster $::scan_mux_cell]

# Only flops of the clk and in_clk trees were swapped for scan flops, and scan_en reaches them
# through a buffer tree after the repairs, so the cell's pins tell a scan flop.
proc is_scan_flop {inst} {
  return [expr {[$inst findITerm SCE] ne "NULL" && [$inst findITerm SCD] ne "NULL"}]
}

# Removes the driver of a net that lost its last load, and so on backwards, as long as
# the driver is a buffer, an inverter or a tie cell that the repairs put there.
proc remove_unloaded {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
      return
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {[llength [$net getBTerms]] || $driver eq ""} {
      return
    }
    if {![regexp {^sg13g2_(buf|inv|dlygate|tiehi|tielo)} [[$driver getMaster] getName]]} {
      return
    }
    set input NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

# earlier chains: scan inputs, lockup latches and scan-out mux inputs are taken apart
set loose_nets {}
foreach inst [$block getInsts] {
  set pins {}
  if {[is_scan_flop $inst]} {
    set pins SCD
  } elseif {[string match scan_out_mux_* [$inst getName]]} {
    set pins A1
  } elseif {[string match scan_lockup_* [$inst getName]] && [$inst findITerm GATE_N] ne "NULL"} {
    set pins {D GATE_N RESET_B}
  }
  foreach pin $pins {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
      lappend loose_nets [[$iterm getNet] getName]
      $iterm disconnect
    }
  }
  if {[llength $pins] == 3} {
    set q [[$inst findITerm Q] getNet]
    if {$q ne "NULL"} {
      lappend loose_nets [$q getName]
    }
    odb::dbInst_destroy $inst
  }
}
set loose_nets [lsort -unique $loose_nets]
foreach name $loose_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    remove_unloaded $net
  }
}
if {[llength $loose_nets]} {
  puts "scan: [llength $loose_nets] nets of the earlier chains taken apart"
}

# scan flops with their domain: fall (inverted in_clk), in_clk or clk
set flops {}
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} {
    continue
  }
  lassign [clock_root [[$inst findITerm CLK] getNet]] root inversions
  set domain $root
  if {$root eq "in_clk" && $inversions % 2 == 1} {
    set domain fall
  }
  if {$domain ni {fall in_clk clk}} {
    fail "scan: [$inst getName] is clocked from $root"
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set first_stage [regexp {\.meta(\$|\[|$)} [$inst getName]]
  lappend flops [list $inst $x $y $domain $first_stage]
}
set total [llength $flops]
if {$total < $::scan_chains} {
  fail "scan: only $total scan flops"
}

proc distance {a b} {
  return [expr {abs([lindex $a 1] - [lindex $b 1]) + abs([lindex $a 2] - [lindex $b 2])}]
}


# The chain order comes from flow/scan_order.py, which reads the flops, the macros and the pads
# from a job file and writes one line per flop (chain, flop) in shift order.
#
# Only about 1,100 flops lie in the lower arm, below a third of the core's height, so four equal
# chains cannot stay inside it. The four chains to the status pins therefore take the southern half
# of the flops (the lower arm and the lower part of the upper arm), and the four chains to
# out_data[3:0] the northern half.
set scan_ins {}
foreach bit {0 1 2 3 4 5 6 7} {
  lappend scan_ins [pad_net "in_data\[$bit\]" p2c]
}
set scan_outs {stat_busy stat_fetch stat_error stat_full out_data[0] out_data[1] out_data[2] out_data[3]}

proc center_of {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# The scan-out mux stands beside the functional driver of its pad, so the chain should end near it.
proc scan_out_point {port chain} {
  set block [ord::get_db_block]
  set mux [$block findInst scan_out_mux_$chain]
  if {$mux ne "NULL"} {
    return [center_of $mux]
  }
  set pad [$block findInst [pad_of_port $port]]
  foreach iterm [[[$pad findITerm c2p] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [center_of [$iterm getInst]]
    }
  }
  return [center_of $pad]
}

set job_file $::build/pnr/scan_order.job
set order_file $::build/pnr/scan_order.txt
set job [open $job_file w]
puts $job "limit $::scan_max_hop"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    puts $job [format "obstacle %.3f %.3f %.3f %.3f" [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
set core [$block getCoreArea]
set side [expr {([$core yMax] - [$core yMin]) / double($dbu)}]
puts $job [format "obstacle %.3f %.3f %.3f %.3f" [expr {[$core xMin] / double($dbu) + 2.0 * $side / 3.0}] \
  [expr {[$core yMin] / double($dbu)}] [expr {[$core xMax] / double($dbu)}] [expr {[$core yMin] / double($dbu) + $side / 3.0}]]
for {set chain 0} {$chain < $::scan_chains} {incr chain} {
  set group [expr {$chain < $::scan_chains / 2 ? 0 : 1}]
  set port [lindex $scan_outs $chain]
  puts $job "chain $chain $group [center_of [$block findInst [pad_of_port "in_data\[$chain\]"]]] [scan_out_point $port $chain]"
}
set index 0
foreach flop $flops {
  lassign $flop inst x y domain first_stage
  puts $job [format "flop %d %.3f %.3f %s %d" $index $x $y $domain $first_stage]
  incr index
}
close $job

set started [clock milliseconds]
if {[catch {exec python3 [file join [file dirname [info script]] scan_order.py] $job_file $order_file} message]} {
  fail "scan: ordering failed: $message"
}
puts [format "scan: chain order found in %.1f s" [expr {([clock milliseconds] - $started) / 1000.0}]]

set ordered {}
set stream [open $order_file]
set placed 0
while {[gets $stream line] >= 0} {
  lassign $line chain index
  dict lappend ordered $chain [lindex $flops $index]
  incr placed
}
close $stream
set chains {}
for {set chain 0} {$chain < $::scan_chains} {incr chain} {
  lappend chains [dict get $ordered $chain]
}
if {$placed != $total} {
  fail "scan: the order holds $placed of $total flops"
}

# No chain ends on a synchronizer's first stage, and none feeds a lockup latch: the nearest flop
# ahead of it of the same clock tree that is no first stage moves behind it, and behind any first
# stages between them (the synchronizers of one bus sit side by side).
for {set chain 0} {$chain < $::scan_chains} {incr chain} {
  set members [lindex $chains $chain]
  set last [expr {[llength $members] - 1}]
  for {set index 1} {$index <= $last} {incr index} {
    set flop [lindex $members $index]
    if {![lindex $flop 4]} {
      continue
    }
    if {$index < $last && [lindex $members [expr {$index + 1}] 3] eq [lindex $flop 3]} {
      continue
    }
    set ahead [expr {$index - 1}]
    while {$ahead >= 0 && [lindex $members $ahead 3] eq [lindex $flop 3] && [lindex $members $ahead 4]} {
      incr ahead -1
    }
    if {$ahead < 0 || [lindex $members $ahead 3] ne [lindex $flop 3]} {
      fail "scan: synchronizer stage [[lindex $flop 0] getName] ends a stretch of its clock tree"
    }
    set moved [lindex $members $ahead]
    set members [linsert [lreplace $members $ahead $ahead] $index $moved]
    puts "scan: [[lindex $moved 0] getName] moved behind [expr {$index - $ahead}] synchronizer stages"
  }
  lset chains $chain $members
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc place_near {inst x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

set domain_clock [dict create fall [pad_net in_clk p2c] in_clk [pad_net in_clk p2c] clk [pad_net clk p2c]]

set lockups 0
set longest 0.0
for {set chain 0} {$chain < $::scan_chains} {incr chain} {
  set members [lindex $chains $chain]
  set previous_net [lindex $scan_ins $chain]
  set previous ""
  set chain_longest 0.0
  foreach flop $members {
    lassign $flop inst x y domain
    if {$previous ne ""} {
      lassign $previous previous_inst previous_x previous_y previous_domain
      set chain_longest [expr {max($chain_longest, [distance $previous $flop])}]
      # A lockup latch, open while the launching clock is low, holds the bit for half a period
      # wherever the chain passes to another clock tree.
      if {$domain ne $previous_domain} {
        set name scan_lockup_$lockups
        set latch [odb::dbInst_create $block $lockup_master $name]
        set tie [odb::dbInst_create $block $tie_master ${name}_tie]
        set tie_net [odb::dbNet_create $block ${name}_reset_b]
        [$tie findITerm L_HI] connect $tie_net
        [$latch findITerm RESET_B] connect $tie_net
        [$latch findITerm D] connect $previous_net
        [$latch findITerm GATE_N] connect [dict get $domain_clock $previous_domain]
        set previous_net [odb::dbNet_create $block ${name}_q]
        [$latch findITerm Q] connect $previous_net
        place_near $latch $previous_x $previous_y
        place_near $tie $previous_x $previous_y
        incr lockups
      }
    }
    [$inst findITerm SCD] connect $previous_net
    set previous_net [output_net $inst Q]
    set previous $flop
  }
  set longest [expr {max($longest, $chain_longest)}]

  # Scan-out mux in front of the output pad. It stays beside the functional driver, since the
  # status pins have no budget to spare and shift runs at a quarter of the clock.
  set mux [$block findInst scan_out_mux_$chain]
  if {$mux eq "NULL"} {
    set pad [$block findInst [pad_of_port [lindex $scan_outs $chain]]]
    set c2p [$pad findITerm c2p]
    set functional [$c2p getNet]
    set mux [odb::dbInst_create $block $mux_master scan_out_mux_$chain]
    set mux_net [odb::dbNet_create $block scan_out_$chain]
    $c2p disconnect
    [$mux findITerm A0] connect $functional
    [$mux findITerm S] connect $scan_en_net
    [$mux findITerm X] connect $mux_net
    $c2p connect $mux_net
    foreach iterm [$functional getITerms] {
      if {[$iterm isOutputSignal]} {
        set box [[$iterm getInst] getBBox]
        place_near $mux [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]
      }
    }
  }
  [$mux findITerm A1] connect $previous_net

  set ys {}
  foreach flop $members {
    lappend ys [lindex $flop 2]
  }
  set first [lindex $members 0]
  set last [lindex $members end]
  set in_wire [distance [list {} {*}[center_of [$block findInst [pad_of_port "in_data\[$chain\]"]]]] $first]
  set out_wire [distance [list {} {*}[center_of $mux]] $last]
  puts [format "scan: chain %d  %4d flops  in %-11s out %-12s y %4.0f to %4.0f um  longest hop %.0f um  first flop %.0f um from its pad, last %.0f um from the scan-out mux" \
    $chain [llength $members] "in_data\[$chain\]" [lindex $scan_outs $chain] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys] \
    $chain_longest $in_wire $out_wire]
}
puts [format "scan: %d flops in %d chains, %d lockup latches, longest hop %.0f um" $total $::scan_chains $lockups $longest]
