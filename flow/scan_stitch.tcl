# Scan chains stitched by placement: four in the lower half of the L to the status pins, four in the upper half to out_data[3:0]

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

# Orders flops in columns that run up and down in turn, from west to east or back
proc serpentine {flops column from_west up} {
  set columns {}
  foreach flop $flops {
    dict lappend columns [expr {int([lindex $flop 1] / $column)}] $flop
  }
  set keys [lsort -integer [dict keys $columns]]
  if {!$from_west} {
    set keys [lreverse $keys]
  }
  set ordered {}
  foreach key $keys {
    set members [lsort -real -index 2 [dict get $columns $key]]
    if {!$up} {
      set members [lreverse $members]
    }
    set up [expr {!$up}]
    lappend ordered {*}$members
  }
  return $ordered
}

# Hops over the limit are taken out of a path by turning a stretch of it round (2-opt), or by
# moving a few flops to a place between two near ones (or-opt). A hop that neither mends stays.
proc mend_hops {path limit} {
  set skipped {}
  for {set round 0} {$round < 500} {incr round} {
    set bad -1
    for {set i 0} {$i < [llength $path] - 1} {incr i} {
      if {$i ni $skipped && [distance [lindex $path $i] [lindex $path [expr {$i + 1}]]] > $limit} {
        set bad $i
        break
      }
    }
    if {$bad < 0} {
      break
    }
    set mended [mend_hop $path $bad $limit]
    if {$mended eq ""} {
      lappend skipped $bad
    } else {
      set path $mended
      set skipped {}
    }
  }
  return $path
}

proc mend_hop {path i limit} {
  set count [llength $path]
  set a [lindex $path $i]
  set b [lindex $path [expr {$i + 1}]]

  # turn round the stretch from b to some j, or from some j + 1 to a
  for {set j 0} {$j < $count} {incr j} {
    if {$j > $i + 1} {
      if {[distance $a [lindex $path $j]] <= $limit &&
          ($j == $count - 1 || [distance $b [lindex $path [expr {$j + 1}]]] <= $limit)} {
        set stretch [lreverse [lrange $path [expr {$i + 1}] $j]]
        return [lreplace $path [expr {$i + 1}] $j {*}$stretch]
      }
    } elseif {$j < $i} {
      if {[distance [lindex $path $j] $a] <= $limit && [distance [lindex $path [expr {$j + 1}]] $b] <= $limit} {
        set stretch [lreverse [lrange $path [expr {$j + 1}] $i]]
        return [lreplace $path [expr {$j + 1}] $i {*}$stretch]
      }
    }
  }

  # move up to eight flops on either side of the hop to a better place
  for {set size 1} {$size <= 8} {incr size} {
    foreach side {after before} {
      if {$side eq "after"} {
        set first [expr {$i + 1}]
      } else {
        set first [expr {$i - $size + 1}]
      }
      set last [expr {$first + $size - 1}]
      if {$first < 0 || $last >= $count} {
        continue
      }
      if {$first > 0 && $last < $count - 1 &&
          [distance [lindex $path [expr {$first - 1}]] [lindex $path [expr {$last + 1}]]] > $limit} {
        continue
      }
      set stretch [lrange $path $first $last]
      set rest [lreplace $path $first $last]
      for {set k 0} {$k < [llength $rest] - 1} {incr k} {
        set p [lindex $rest $k]
        set q [lindex $rest [expr {$k + 1}]]
        foreach piece [list $stretch [lreverse $stretch]] {
          if {[distance $p [lindex $piece 0]] <= $limit && [distance [lindex $piece end] $q] <= $limit} {
            return [linsert $rest [expr {$k + 1}] {*}$piece]
          }
        }
      }
    }
  }
  return ""
}

# Cuts the core into bands at the middle of each row of macros, so that a band holds one logic
# channel and the gaps between the macros on either side of it. The band beyond an outer row joins
# its neighbour when no channel lies between that row and the core's edge.
proc scan_bands {rows low high channel} {
  set merged {}
  foreach row [lsort -real -index 0 $rows] {
    lassign $row bottom top
    if {[llength $merged] && $bottom < [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], $top)}]
    } else {
      lappend merged [list $bottom $top]
    }
  }
  set bounds [list $low]
  foreach row $merged {
    lassign $row bottom top
    if {($bottom - $low < $channel) || ($high - $top < $channel)} {
      continue
    }
    lappend bounds [expr {($bottom + $top) / 2.0}]
  }
  lappend bounds [expr {$high + 1.0}]
  return $bounds
}

# Sweeps one band in columns: once across, or out along its lower half and back along its upper half,
# so that the sweep can end on the side where it began.
proc sweep {members from_west twice up} {
  if {!$twice} {
    return [serpentine $members $::scan_column $from_west $up]
  }
  set members [lsort -real -index 2 $members]
  set middle [expr {[llength $members] / 2}]
  set out [serpentine [lrange $members 0 [expr {$middle - 1}]] $::scan_column $from_west $up]
  set back [serpentine [lrange $members $middle end] $::scan_column [expr {!$from_west}] 1]
  return [concat $out $back]
}

proc path_misses {path limit} {
  set misses 0
  set longest 0.0
  foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
    set hop [distance $a $b]
    if {$hop > $limit} {
      incr misses
    }
    set longest [expr {max($longest, $hop)}]
  }
  return [list $misses $longest]
}

proc permutations {items} {
  if {[llength $items] <= 1} {
    return [list $items]
  }
  set result {}
  foreach item $items {
    foreach rest [permutations [lsearch -all -inline -exact -not $items $item]] {
      lappend result [concat [list $item] $rest]
    }
  }
  return $result
}

# Groups a band's flops into clusters, each a set of 50 um bins whose flops lie near one another.
proc clusters {members reach} {
  set bin 50.0
  set bins {}
  foreach flop $members {
    dict lappend bins "[expr {int([lindex $flop 1] / $bin)}] [expr {int([lindex $flop 2] / $bin)}]" $flop
  }
  set steps [expr {int($reach / $bin)}]
  set label {}
  set count 0
  foreach key [dict keys $bins] {
    if {[dict exists $label $key]} {
      continue
    }
    dict set label $key $count
    set queue [list $key]
    while {[llength $queue]} {
      lassign [lindex $queue 0] bx by
      set queue [lrange $queue 1 end]
      for {set dx -$steps} {$dx <= $steps} {incr dx} {
        for {set dy -$steps} {$dy <= $steps} {incr dy} {
          set next "[expr {$bx + $dx}] [expr {$by + $dy}]"
          if {[dict exists $bins $next] && ![dict exists $label $next]} {
            dict set label $next $count
            lappend queue $next
          }
        }
      }
    }
    incr count
  }
  set groups {}
  dict for {key flops} $bins {
    dict lappend groups [dict get $label $key] {*}$flops
  }
  return [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} [dict values $groups]]
}

# One path through every clk flop of the L, starting in the band of the input port. A cluster that
# lies apart from the rest of its band, such as the output registers beside the pads east of the
# banks, is swept on its own. Each part can be swept in eight ways and the parts can come in any
# order after the first; the order and sweeps with the fewest and shortest long hops are kept.
set core [$block getCoreArea]
set macro_rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend macro_rows [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
set bounds [scan_bands $macro_rows [expr {[$core yMin] / double($dbu)}] [expr {[$core yMax] / double($dbu)}] $::macro_channel_min]

set clocked {}
set early {}
foreach flop $flops {
  if {[lindex $flop 3] eq "clk"} {
    lappend clocked $flop
  } else {
    lappend early $flop
  }
}
set parts {}
for {set band 0} {$band < [llength $bounds] - 1} {incr band} {
  set members {}
  foreach flop $clocked {
    set y [lindex $flop 2]
    if {$y >= [lindex $bounds $band] && $y < [lindex $bounds [expr {$band + 1}]]} {
      lappend members $flop
    }
  }
  if {[llength $members]} {
    lappend parts {*}[clusters $members [expr {$::scan_max_hop / 2.0}]]
  }
}
# Small clusters beyond the sixth part join the nearest part, to keep the search short.
while {[llength $parts] > 6} {
  set smallest 0
  for {set part 1} {$part < [llength $parts]} {incr part} {
    if {[llength [lindex $parts $part]] < [llength [lindex $parts $smallest]]} {
      set smallest $part
    }
  }
  set moved [lindex $parts $smallest]
  set parts [lreplace $parts $smallest $smallest]
  set nearest 0
  set nearest_distance 1e9
  for {set part 0} {$part < [llength $parts]} {incr part} {
    foreach flop [lindex $parts $part] {
      set gap [distance $flop [lindex $moved 0]]
      if {$gap < $nearest_distance} {
        set nearest_distance $gap
        set nearest $part
      }
    }
  }
  lset parts $nearest [concat [lindex $parts $nearest] $moved]
}

set ways {}
foreach members $parts {
  set options {}
  foreach from_west {1 0} {
    foreach twice {0 1} {
      foreach up {1 0} {
        set swept [sweep $members $from_west $twice $up]
        lappend options [list $swept [path_misses $swept $::scan_max_hop]]
      }
    }
  }
  lappend ways $options
}

set fall {}
set rise {}
foreach flop $early {
  if {[lindex $flop 3] eq "fall"} {
    lappend fall $flop
  } else {
    lappend rise $flop
  }
}
set head {}
if {[llength $fall]} {
  lappend head {*}[serpentine $fall $::scan_column 1 1]
}
if {[llength $rise]} {
  lappend head {*}[serpentine $rise $::scan_column 1 1]
}

# Compares two scores of {misses longest}.
proc better {a b} {
  return [expr {$b eq "" || [lindex $a 0] < [lindex $b 0] || ([lindex $a 0] == [lindex $b 0] && [lindex $a 1] < [lindex $b 1])}]
}

set count [llength $parts]
set others {}
for {set part 1} {$part < $count} {incr part} {
  lappend others $part
}
set best ""
foreach rest [permutations $others] {
  set order [concat 0 $rest]
  # best score and choices so far, for each sweep of the latest part
  set states {}
  for {set way 0} {$way < 8} {incr way} {
    lassign [lindex $ways 0 $way 1] misses longest
    if {[llength $head]} {
      set hop [distance [lindex $head end] [lindex $ways 0 $way 0 0]]
      set misses [expr {$misses + ($hop > $::scan_max_hop)}]
      set longest [expr {max($longest, $hop)}]
    }
    lappend states [list [list $misses $longest] [list $way]]
  }
  foreach part [lrange $order 1 end] {
    set next {}
    for {set way 0} {$way < 8} {incr way} {
      set option [lindex $ways $part $way]
      set kept ""
      for {set before 0} {$before < 8} {incr before} {
        lassign [lindex $states $before] score choices
        set end [lindex $ways [lindex $order [expr {[llength $choices] - 1}]] [lindex $choices end] 0 end]
        set hop [distance $end [lindex $option 0 0]]
        set misses [expr {[lindex $score 0] + [lindex $option 1 0] + ($hop > $::scan_max_hop)}]
        set longest [expr {max([lindex $score 1], [lindex $option 1 1], $hop)}]
        if {$kept eq "" || [better [list $misses $longest] [lindex $kept 0]]} {
          set kept [list [list $misses $longest] [concat $choices $way]]
        }
      }
      lappend next $kept
    }
    set states $next
  }
  foreach state $states {
    if {$best eq "" || [better [lindex $state 0] [lindex $best 0]]} {
      set best [list [lindex $state 0] $order [lindex $state 1]]
    }
  }
}
set path {}
foreach part [lindex $best 1] way [lindex $best 2] {
  lappend path {*}[lindex $ways $part $way 0]
}
set path [mend_hops $path $::scan_max_hop]

# Chain 0 starts at the input port: falling-edge in_clk flops first, then the rising-edge ones,
# then clk flops, so that no rising-edge flop feeds a falling-edge one. Each chain takes the next
# stretch of the path, and every length is within one flop of the others.
set chains {}
set start 0
for {set chain 0} {$chain < $::scan_chains} {incr chain} {
  set length [expr {$total / $::scan_chains + ($chain < $total % $::scan_chains ? 1 : 0)}]
  if {$chain == 0} {
    set length [expr {$length - [llength $head]}]
  }
  set members [lrange $path $start [expr {$start + $length - 1}]]
  incr start $length
  if {$chain == 0} {
    set members [concat $head $members]
  }
  # no chain ends on a synchronizer's first stage
  set last [expr {[llength $members] - 1}]
  if {[lindex $members $last 4]} {
    set members [lreplace $members [expr {$last - 1}] $last [lindex $members $last] [lindex $members [expr {$last - 1}]]]
  }
  lappend chains $members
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
  puts [format "scan: chain %d  %4d flops  in %-11s out %-12s y %4.0f to %4.0f um  longest hop %.0f um" $chain [llength $members] \
    "in_data\[$chain\]" [lindex $scan_outs $chain] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys] $chain_longest]
}
puts [format "scan: %d flops in %d chains, %d lockup latches, longest hop %.0f um" $total $::scan_chains $lockups $longest]
