# Placed design against the floorplan and scan targets; exits 1 on a miss
source [file join [file dirname [info script]] .. flow config.tcl]
source [file join [file dirname [info script]] .. flow procs.tcl]

set placed [expr {[info exists ::env(DEF)] ? $::env(DEF) : "$::build/pnr/2_place.def"}]
set floorplan [expr {[info exists ::env(FLOORPLAN_DEF)] ? $::env(FLOORPLAN_DEF) : "$::build/pnr/1_floorplan.def"}]

read_lef $::tech_lef
foreach lef $::cell_lefs {
  read_lef $lef
}
read_def $placed

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set misses 0

proc figure {name value target pass} {
  puts [format "%-34s %-14s %-22s %s" $name $value $target [expr {$pass ? "pass" : "MISS"}]]
  if {!$pass} {
    incr ::misses
  }
}

proc overlap {box x1 y1 x2 y2} {
  set dx [expr {min([$box xMax], $x2) - max([$box xMin], $x1)}]
  set dy [expr {min([$box yMax], $y2) - max([$box yMin], $y1)}]
  return [expr {min($dx, $dy)}]
}

# core, L and notch
set core [$block getCoreArea]
set origin_x [$core xMin]
set origin_y [$core yMin]
set side [expr {[$core yMax] - [$core yMin]}]
set notch_x [expr {$origin_x + round(2.0 * $side / 3.0)}]
set notch_y [expr {$origin_y + round($side / 3.0)}]
set notch [list $notch_x $origin_y [$core xMax] $notch_y]
set l_area [expr {8.0 / 9.0 * ($side / $dbu) ** 2}]
puts [format "core side %.2f um, notch %.2f um from (%.2f, %.2f), L %.0f um2" [expr {$side / $dbu}] [expr {$side / 3.0 / $dbu}] \
  [expr {$notch_x / $dbu}] [expr {$notch_y / $dbu}] $l_area]

# utilization at the floorplan: cells and macros of that DEF over the L
set area 0.0
set in_components 0
set stream [open $floorplan]
while {[gets $stream line] >= 0} {
  if {[string match "COMPONENTS *" $line]} {
    set in_components 1
  } elseif {[string match "END COMPONENTS*" $line]} {
    break
  } elseif {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master ne "NULL" && ([$master isCore] || [$master getType] eq "BLOCK")} {
      set area [expr {$area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    }
  }
}
close $stream
set utilization [expr {100.0 * $area / $l_area}]
figure "utilization over the L" [format "%.2f%%" $utilization] "54% +- 1" [expr {abs($utilization - 54.0) <= 1.0}]

# notch empty; the rails on its edges may reach a rail's half width into it
set depth [expr {round(0.25 * $dbu)}]
set rows 0
foreach row [$block getRows] {
  if {[overlap [$row getBBox] {*}$notch] > $depth} {
    incr rows
  }
}
figure "rows in the notch" $rows 0 [expr {$rows == 0}]
set cells 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isPad] && [overlap [$inst getBBox] {*}$notch] > 0} {
    incr cells
  }
}
figure "cells and macros in the notch" $cells 0 [expr {$cells == 0}]
set straps 0
set signal_wires 0
set high_wires 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [overlap $wire {*}$notch] > $depth} {
        incr straps
      }
    }
  }
  set wire [$net getWire]
  if {[$net getSigType] in {POWER GROUND} || $wire eq "NULL"} {
    continue
  }
  foreach shape [$wire getShapes] {
    incr signal_wires
    if {[$shape isVia]} {
      continue
    }
    set layer [[$shape getTechLayer] getName]
    if {$layer ni {Metal1 Metal2 Metal3 Metal4 Metal5}} {
      incr high_wires
    }
    if {[overlap [$shape getBox] {*}$notch] > 0} {
      incr straps
    }
  }
}
figure "straps and wires in the notch" $straps 0 [expr {$straps == 0}]
figure "signal shapes above Metal5" "$high_wires of $signal_wires" 0 [expr {$high_wires == 0}]

# pin sides
set die [$block getDieArea]
set sides {
  west  {in_clk in_data* in_valid in_ready}
  north {clk rst_n out_data\[15\] out_data\[14\] out_data\[13\]}
  east  {out_clk out_valid out_last out_ready out_data*}
  south {tck tms tdi tdo trst_n test_mode scan_en stat_*}
}
set wrong {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
  set side [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
  set expected ""
  if {$name in {clk rst_n out_data[13] out_data[14] out_data[15]}} {
    set expected north
  }
  foreach {candidate patterns} $sides {
    foreach pattern $patterns {
      if {$expected eq "" && [string match $pattern $name]} {
        set expected $candidate
      }
    }
  }
  set ok [expr {$side eq $expected}]
  switch $expected {
    west { set ok [expr {$ok && $y < ([$die yMin] + [$die yMax]) / 2}] }
    east { set ok [expr {$ok && $y > $notch_y}] }
    south { set ok [expr {$ok && $x < $notch_x}] }
  }
  if {!$ok} {
    lappend wrong "$name ($side)"
  }
}
figure "ports off their side" [llength $wrong] 0 [expr {[llength $wrong] == 0}]
foreach entry $wrong {
  puts "  $entry"
}
set facing 0
foreach inst [$block getInsts] {
  if {![string match u_pad_*vdd* [$inst getName]] && ![string match u_pad_*vss* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  if {([$box yMax] < $origin_y && [$box xMin] >= $notch_x) || ([$box xMin] > [$core xMax] && [$box yMax] <= $notch_y)} {
    incr facing
  }
}
figure "supply pads facing the notch" $facing 12 [expr {$facing == 12}]

# macros: orientation, grid, spacing, distance to the notch
set plan {u_bank0 R0 u_bank1 R0 u_bank2 R0 u_bank3 MX u_bank4 MX u_bank5 MX u_scratch R0 u_index R0
  u_rctx0 R0 u_rctx1 R0 u_ictx0 MX u_ictx1 MX}
set macros {}
foreach {unit orient} $plan {
  set found ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" && [string match "*.${unit}.*" [$inst getName]]} {
      set found $inst
    }
  }
  if {$found eq ""} {
    figure "macro $unit" missing $orient 0
    continue
  }
  figure "macro $unit orientation" [$found getOrient] $orient [expr {[$found getOrient] eq $orient}]
  lappend macros $found
}
set grid [[ord::get_db_tech] getManufacturingGrid]
set gap_min 1e9
set notch_min 1e9
set off_grid 0
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    incr off_grid
  }
  set dx [expr {max(0, $notch_x - [$box xMax])}]
  set dy [expr {max(0, [$box yMin] - $notch_y)}]
  set notch_min [expr {min($notch_min, hypot($dx, $dy) / $dbu)}]
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    set gx [expr {max([$other_box xMin] - [$box xMax], [$box xMin] - [$other_box xMax], 0)}]
    set gy [expr {max([$other_box yMin] - [$box yMax], [$box yMin] - [$other_box yMax], 0)}]
    set gap_min [expr {min($gap_min, max($gx, $gy) / $dbu)}]
  }
}
figure "macros off the grid" $off_grid 0 [expr {$off_grid == 0}]
figure "smallest macro gap" [format "%.1f um" $gap_min] ">= 60 um" [expr {$gap_min >= 59.99}]
figure "macro distance to the notch" [format "%.1f um" $notch_min] ">= 100 um" [expr {$notch_min >= 100.0}]

# scan chains, traced from the scan-in pads through buffers and lockup latches
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc next_stage {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {$pin eq "SCD"} {
      return [list flop $inst]
    }
    if {$pin eq "D" && [string match scan_lockup_* [$inst getName]]} {
      return [list latch $inst]
    }
    if {$pin eq "A1" && [string match scan_out_mux_* [$inst getName]]} {
      return [list mux $inst]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate|inv)} [[$inst getMaster] getName]]} {
      set result [next_stage [output_of $inst]]
      if {[lindex $result 0] ne "none"} {
        return $result
      }
    }
  }
  return none
}

proc domain_of {inst} {
  lassign [clock_root [[$inst findITerm CLK] getNet]] root inversions
  if {$root eq "in_clk" && $inversions % 2 == 1} {
    return fall
  }
  return $root
}

set outs {stat_busy stat_fetch stat_error stat_full out_data[0] out_data[1] out_data[2] out_data[3]}
set unlatched 0
set fall_late 0
set synchronizer_ends 0
set lengths {}
set longest 0.0
set pad_hop 0.0
set chain_errors 0
set far_starts 0
for {set chain 0} {$chain < 8} {incr chain} {
  set pad [$block findInst [pad_of_port "in_data\[$chain\]"]]
  set net [[$pad findITerm p2c] getNet]
  set previous [center $pad]
  set first 1
  set flops 0
  set hop_max 0.0
  set end ""
  set domain ""
  set latched 0
  set rising_seen 0
  set last_flop ""
  set low 1e9
  set high 0.0
  set pad_center $previous
  set members {}
  for {set steps 0} {$steps < 100000} {incr steps} {
    lassign [next_stage $net] kind inst
    if {$kind eq "flop"} {
      set here [center $inst]
      set hop [expr {abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]
      if {$first} {
        set pad_hop [expr {max($pad_hop, $hop)}]
        set first 0
      } else {
        set hop_max [expr {max($hop_max, $hop)}]
      }
      set previous $here
      incr flops
      set net [[$inst findITerm Q] getNet]
      set here_domain [domain_of $inst]
      lappend members [list [expr {abs([lindex $here 0] - [lindex $pad_center 0]) + abs([lindex $here 1] - [lindex $pad_center 1])}] \
        $here_domain]
      if {$domain ne "" && $here_domain ne $domain && !$latched} {
        incr unlatched
      }
      if {$here_domain eq "fall" && $rising_seen} {
        incr fall_late
      }
      if {$here_domain ne "fall"} {
        set rising_seen 1
      }
      set domain $here_domain
      set latched 0
      set last_flop $inst
      set low [expr {min($low, [lindex $here 1])}]
      set high [expr {max($high, [lindex $here 1])}]
    } elseif {$kind eq "latch"} {
      set latched 1
      set net [[$inst findITerm Q] getNet]
    } elseif {$kind eq "mux"} {
      set out_net [[$inst findITerm X] getNet]
      for {set depth 0} {$depth < 8 && $end eq ""} {incr depth} {
        set next_net ""
        foreach iterm [$out_net getITerms] {
          set sink [$iterm getInst]
          if {[[$sink getMaster] isPad]} {
            set end [[[[$sink findITerm pad] getNet] get1stBTerm] getName]
          } elseif {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate|inv)} [[$sink getMaster] getName]]} {
            set next_net [output_of $sink]
          }
        }
        if {$next_net eq ""} {
          break
        }
        set out_net $next_net
      }
      break
    } else {
      break
    }
  }
  set ok [expr {$end eq [lindex $outs $chain]}]
  if {!$ok} {
    incr chain_errors
  }
  if {$last_flop ne "" && [regexp {\.meta(\$|\[|$)} [$last_flop getName]]} {
    incr synchronizer_ends
  }
  # The first flop is the chain's nearest to its scan-in pad; a chain headed by falling-edge flops,
  # which must shift first, starts at the nearest of those.
  set first_distance 1e9
  set nearest 1e9
  if {[llength $members]} {
    lassign [lindex $members 0] first_distance first_domain
    foreach member $members {
      lassign $member distance member_domain
      if {$first_domain ne "fall" || $member_domain eq "fall"} {
        set nearest [expr {min($nearest, $distance)}]
      }
    }
  }
  if {$first_distance > $nearest + 0.001} {
    incr far_starts
  }
  puts [format "chain %d: in_data\[%d\] -> %-12s %5d flops, y %4.0f to %4.0f um, longest hop %.0f um, first flop %.0f um from the pad, nearest %.0f um" \
    $chain $chain [expr {$end eq "" ? "(broken)" : $end}] $flops $low $high $hop_max $first_distance $nearest]
  lappend lengths $flops
  set longest [expr {max($longest, $hop_max)}]
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
figure "scan chains ending on their pads" [expr {8 - $chain_errors}] 8 [expr {$chain_errors == 0}]
figure "chain length spread" $spread "<= 1 flop" [expr {$spread <= 1}]
figure "longest flop-to-flop hop" [format "%.0f um" $longest] "<= 500 um" [expr {$longest <= 500.0}]
figure "clock changes without a lockup" $unlatched 0 [expr {$unlatched == 0}]
figure "falling-edge flops after others" $fall_late 0 [expr {$fall_late == 0}]
figure "chains ending on a first stage" $synchronizer_ends 0 [expr {$synchronizer_ends == 0}]
figure "chains not starting nearest the pad" $far_starts 0 [expr {$far_starts == 0}]
puts [format "longest hop from a scan-in pad: %.0f um" $pad_hop]

if {$misses} {
  puts "check_floorplan: $misses misses"
  exit 1
}
puts "check_floorplan: pass"
