# Scan chains stitched by placement: four in the lower arm to the status pins, four in the upper arm to out_data[3:0]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_en_net [pad_net scan_en p2c]
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
set lockup_master [[ord::get_db] findMaster $::scan_lockup_cell]
set mux_master [[ord::get_db] findMaster $::scan_mux_cell]

# scan flops with their domain: fall (inverted in_clk), in_clk or clk
set flops {}
foreach inst [$block getInsts] {
  set sce [$inst findITerm SCE]
  if {$sce eq "NULL" || [$inst findITerm SCD] eq "NULL" || [$sce getNet] ne $scan_en_net} {
    continue
  }
  lassign [clock_root [[$inst findITerm CLK] getNet]] root inversions
  set domain $root
  if {$root eq "in_clk" && $inversions % 2 == 1} {
    set domain fall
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

# chain lengths within one flop of each other
set lengths {}
for {set chain 0} {$chain < $::scan_chains} {incr chain} {
  lappend lengths [expr {$total / $::scan_chains + ($chain < $total % $::scan_chains ? 1 : 0)}]
}
set half [expr {$::scan_chains / 2}]
set lower_count 0
foreach length [lrange $lengths 0 [expr {$half - 1}]] {
  incr lower_count $length
}

# The lower chains take the lowest flops, which fill the lower arm first; the upper chains the rest.
set by_y [lsort -real -index 2 $flops]
set groups [list [lrange $by_y 0 [expr {$lower_count - 1}]] [lrange $by_y $lower_count end]]

# Orders flops in columns that run up and down in turn, from west to east.
proc serpentine {flops column} {
  set columns {}
  foreach flop $flops {
    dict lappend columns [expr {int([lindex $flop 1] / $column)}] $flop
  }
  set ordered {}
  set up 1
  foreach key [lsort -integer [dict keys $columns]] {
    set members [lsort -real -index 2 [dict get $columns $key]]
    if {!$up} {
      set members [lreverse $members]
    }
    set up [expr {!$up}]
    lappend ordered {*}$members
  }
  return $ordered
}

# Each group is cut into bands by height, one chain a band; falling-edge flops go first and
# in_clk flops next, so that no rising-edge flop feeds a falling-edge one.
set chains {}
set chain 0
foreach group $groups {
  set group [lsort -real -index 2 $group]
  set start 0
  for {set band 0} {$band < $half} {incr band} {
    set length [lindex $lengths $chain]
    set members [lrange $group $start [expr {$start + $length - 1}]]
    incr start $length
    set ordered [serpentine $members 40.0]
    set sorted {}
    foreach domain {fall in_clk clk} {
      foreach flop $ordered {
        if {[lindex $flop 3] eq $domain} {
          lappend sorted $flop
        }
      }
    }
    if {[llength $sorted] != [llength $ordered]} {
      fail "scan: chain $chain holds flops of a clock other than clk and in_clk"
    }
    # never end on a synchronizer's first stage
    set last [expr {[llength $sorted] - 1}]
    while {$last > 0 && [lindex $sorted $last 4]} {
      incr last -1
    }
    if {$last != [llength $sorted] - 1} {
      set sorted [concat [lrange $sorted 0 [expr {$last - 1}]] [lrange $sorted [expr {$last + 1}] end] [list [lindex $sorted $last]]]
    }
    lappend chains $sorted
    incr chain
  }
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

set scan_ins {}
foreach bit {0 1 2 3 4 5 6 7} {
  lappend scan_ins [pad_net "in_data\[$bit\]" p2c]
}
set scan_outs {stat_busy stat_fetch stat_error stat_full out_data[0] out_data[1] out_data[2] out_data[3]}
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
      set hop [expr {abs($x - $previous_x) + abs($y - $previous_y)}]
      set chain_longest [expr {max($chain_longest, $hop)}]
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

  # scan-out mux in front of the output pad
  set pad [$block findInst [pad_of_port [lindex $scan_outs $chain]]]
  set c2p [$pad findITerm c2p]
  set functional [$c2p getNet]
  set mux [odb::dbInst_create $block $mux_master scan_out_mux_$chain]
  set mux_net [odb::dbNet_create $block scan_out_$chain]
  $c2p disconnect
  [$mux findITerm A0] connect $functional
  [$mux findITerm A1] connect $previous_net
  [$mux findITerm S] connect $scan_en_net
  [$mux findITerm X] connect $mux_net
  $c2p connect $mux_net
  lassign $previous last_inst last_x last_y
  place_near $mux $last_x $last_y
  puts [format "scan: chain %d  %4d flops  in %-11s out %-12s longest hop %.0f um" $chain [llength $members] \
    "in_data\[$chain\]" [lindex $scan_outs $chain] $chain_longest]
}
puts [format "scan: %d flops in %d chains, %d lockup latches, longest hop %.0f um" $total $::scan_chains $lockups $longest]
