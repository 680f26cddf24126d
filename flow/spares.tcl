# Spare clusters on a lattice over the standard-cell area, and the revision ties side by side

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::core_origin [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set ::notch_x [expr {$::core_origin + 2.0 * $::core_side / 3.0}]
set ::notch_y [expr {$::core_origin + $::core_side / 3.0}]

# A lattice point holds a cluster when the cluster's box keeps clear of the core edge, the
# notch and every macro's halo (plan, Spare cells).
set lattice_pitch [expr {$::core_side / $::spare_lattice}]
set core_end [expr {$::core_origin + $::core_side}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
lappend macro_boxes [list $::notch_x $::core_origin $core_end $::notch_y]

proc spare_site_free {x y macro_boxes core_end} {
  set x0 [expr {$x - $::spare_half_width}]
  set x1 [expr {$x + $::spare_half_width}]
  set y0 [expr {$y - $::spare_half_height}]
  set y1 [expr {$y + $::spare_half_height}]
  set edge [expr {$::core_origin + $::macro_halo}]
  set far [expr {$core_end - $::macro_halo}]
  if {$x0 < $edge || $y0 < $edge || $x1 > $far || $y1 > $far} {
    return 0
  }
  foreach box $macro_boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x1 > $bx0 - $::macro_halo && $x0 < $bx1 + $::macro_halo \
        && $y1 > $by0 - $::macro_halo && $y0 < $by1 + $::macro_halo} {
      return 0
    }
  }
  return 1
}

# A point that falls on a macro, its halo or the notch moves to the nearest free place in its own
# square, on a 4 um grid, so that the registers in the channels beside it keep a cluster near.
proc spare_site_near {x y macro_boxes core_end} {
  set best ""
  set best_distance 1e9
  for {set dx -$::spare_search} {$dx <= $::spare_search} {incr dx $::spare_search_step} {
    for {set dy -$::spare_search} {$dy <= $::spare_search} {incr dy $::spare_search_step} {
      set distance [expr {abs($dx) + abs($dy)}]
      if {$distance < $best_distance && [spare_site_free [expr {$x + $dx}] [expr {$y + $dy}] $macro_boxes $core_end]} {
        set best [list [expr {$x + $dx}] [expr {$y + $dy}]]
        set best_distance $distance
      }
    }
  }
  return $best
}

# The row whose bottom edge lies at or below y, by its position on the row grid
proc row_at {y} {
  set block [ord::get_db_block]
  set bottom [um [expr {$::core_origin + floor(($y - $::core_origin) / $::row_height) * $::row_height}]]
  foreach row [$block getRows] {
    if {[[$row getBBox] yMin] == $bottom} {
      return $row
    }
  }
  error "spares: no row at y $y"
}

# Cells of one row from x on, one site apart, fixed
proc place_in_row {cells row x} {
  set origin_x [lindex [$row getOrigin] 0]
  set site [um $::site_width]
  set left [expr {$origin_x + int(ceil(([um $x] - $origin_x) / double($site))) * $site}]
  foreach inst $cells {
    $inst setOrient [$row getOrient]
    $inst setLocation $left [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    set left [expr {$left + [[$inst getMaster] getWidth] + $site}]
  }
}

set roles {
  nand2_0 sg13g2_nand2_1 nand2_1 sg13g2_nand2_1 nor2_0 sg13g2_nor2_1 nor2_1 sg13g2_nor2_1
  inv_0 sg13g2_inv_1 inv_1 sg13g2_inv_1 aoi21 sg13g2_a21oi_1 mux2 sg13g2_mux2_1 xor2 sg13g2_xor2_1
  buf sg13g2_buf_8 flop_0 sg13g2_sdfrbpq_1 flop_1 sg13g2_sdfrbpq_1
}

# The kit's fanout limit of 8 gives each cluster three ties for its 21 tied inputs.
set tie_loads {
  0 {nand2_0 A nand2_0 B nand2_1 A nand2_1 B nor2_0 A nor2_0 B nor2_1 A nor2_1 B}
  1 {inv_0 A inv_1 A aoi21 A1 aoi21 A2 aoi21 B1 mux2 A0 mux2 A1 mux2 S}
  2 {xor2 A xor2 B buf A flop_0 D flop_1 D}
}

# The spare flops join the clk domain: its tree before the tree is built, its reset and scan_en.
set clk_net [pad_net clk p2c]
set scan_en_net [pad_net scan_en p2c]
# The flops without a reset have RESET_B on a tie-high net, which is not the domain's reset.
proc tied {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
set resets {}
foreach inst [$block getInsts] {
  set reset [$inst findITerm RESET_B]
  if {[$inst findITerm SCE] eq "NULL" || $reset eq "NULL" || [$reset getNet] eq "NULL" || [tied [$reset getNet]]} {
    continue
  }
  if {[lindex [clock_root [[$inst findITerm CLK] getNet]] 0] eq "clk"} {
    dict incr resets [[$reset getNet] getName]
  }
}
set reset_net [$block findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $resets] 0]]
puts "spares: clk domain reset [$reset_net getName] ([dict get $resets [$reset_net getName]] flops)"

set clusters 0
set cells 0
for {set j 0} {$j < $::spare_lattice} {incr j} {
  for {set i 0} {$i < $::spare_lattice} {incr i} {
    set x [expr {$::core_origin + ($i + 0.5) * $lattice_pitch}]
    set y [expr {$::core_origin + ($j + 0.5) * $lattice_pitch}]
    if {![spare_site_free $x $y $macro_boxes $core_end]} {
      lassign [spare_site_near $x $y $macro_boxes $core_end] x y
      if {$x eq ""} {
        continue
      }
    }
    set cluster spare_x${i}y${j}
    set insts {}
    foreach {role master} $roles {
      dict set insts $role [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${cluster}_$role]
    }
    foreach {index loads} $tie_loads {
      set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] ${cluster}_tie_$index]
      dict set insts tie_$index $tie
      set net [odb::dbNet_create $block ${cluster}_lo_$index]
      [$tie findITerm L_LO] connect $net
      foreach {role pin} $loads {
        [[dict get $insts $role] findITerm $pin] connect $net
      }
      $net setDoNotTouch 1
    }
    foreach role {flop_0 flop_1} {
      set flop [dict get $insts $role]
      [$flop findITerm CLK] connect $clk_net
      [$flop findITerm RESET_B] connect $reset_net
      [$flop findITerm SCE] connect $scan_en_net
    }
    dict for {role inst} $insts {
      if {![string match flop_* $role]} {
        $inst setDoNotTouch 1
      }
    }

    # flops on the row below the point, gates and ties on the row above
    set left [expr {$x - $::spare_half_width}]
    set lower [row_at [expr {$y - $::row_height}]]
    set upper [row_at $y]
    place_in_row [list [dict get $insts flop_0] [dict get $insts flop_1]] $lower $left
    set gates {}
    foreach role {tie_0 nand2_0 nand2_1 nor2_0 nor2_1 tie_1 inv_0 inv_1 aoi21 mux2 tie_2 xor2 buf} {
      lappend gates [dict get $insts $role]
    }
    place_in_row $gates $upper $left
    incr clusters
    incr cells [dict size $insts]
  }
}
puts "spares: $clusters clusters, $cells cells, lattice pitch [format %.1f $lattice_pitch] um"

# The revision ties stand in one row, each bit's pair side by side, where the placer put the ties in
# use; they are fixed and kept, so that a metal-only change of the version moves one connection
# for each bit.
set ties {}
foreach inst [$block getInsts] {
  if {[regexp {u_revision\.g_bit\\?\[([0-9]+)\\?\]\.u_(high|low)$} [$inst getName] -> bit role]} {
    dict set ties $bit $role $inst
  }
}
set pairs {}
set x_sum 0
set y_sum 0
for {set bit 3} {$bit >= 0} {incr bit -1} {
  foreach role {high low} {
    if {![dict exists $ties $bit $role]} {
      fail "spares: revision bit $bit has no tie-$role cell"
    }
    set found [dict get $ties $bit $role]
    lappend pairs $found
    set net [[lindex [$found getITerms] 0] getNet]
    foreach iterm [$found getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
      lassign [$found getLocation] x y
      set x_sum [expr {$x_sum + $x}]
      set y_sum [expr {$y_sum + $y}]
    }
  }
}

# The row piece nearest the ties' mean place that holds all four pairs clear of fixed cells.
# The mean can fall on a macro between the ties in use, where no row runs.
set x0 [expr {$x_sum / 4.0 / $dbu}]
set y0 [expr {$y_sum / 4.0 / $dbu}]
set width 0
foreach inst $pairs {
  set width [expr {$width + [[$inst getMaster] getWidth] / double($dbu) + $::site_width}]
}
# fixed cells of the rows (spare clusters, taps), by the row they stand in
set fixed_boxes [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$inst isFixed] && [lsearch -exact $pairs $inst] < 0 && [$box getDY] <= [um $::row_height]} {
    dict lappend fixed_boxes [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set best {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_y [expr {[$box yMin] / double($dbu)}]
  set low [expr {[$box xMin] / double($dbu) + $::site_width}]
  set high [expr {[$box xMax] / double($dbu) - $width - $::site_width}]
  if {$high < $low || abs($row_y - $y0) > 40 * $::row_height} {
    continue
  }
  set row_x [expr {min(max($x0, $low), $high)}]
  set clear 1
  set fixed_here {}
  if {[dict exists $fixed_boxes [$box yMin]]} {
    set fixed_here [dict get $fixed_boxes [$box yMin]]
  }
  foreach cell $fixed_here {
    lassign $cell cx0 cx1
    if {$cx1 > [um [expr {$row_x - $::site_width}]] && $cx0 < [um [expr {$row_x + $width + $::site_width}]]} {
      set clear 0
      break
    }
  }
  set distance [expr {abs($row_x - $x0) + abs($row_y - $y0)}]
  if {$clear && ($best eq "" || $distance < [lindex $best 0])} {
    set best [list $distance $row $row_x $row_y]
  }
}
# A pair placed over a fixed cell would be moved by the legalizer, away from the one row that the
# version change expects, so the stage stops instead.
if {$best eq ""} {
  fail [format "spares: no row clear of fixed cells for the revision ties within 40 rows of %.1f %.1f" \
    $x0 $y0]
}
lassign $best distance row x y
place_in_row $pairs $row $x
foreach inst $pairs {
  $inst setDoNotTouch 1
}
puts [format "spares: 4 revision tie pairs fixed and kept at %.1f %.1f" $x $y]
