# Straps from each core supply pad to its line of the core ring

# Distances from a pad's outer edge, in um: the own rail of each supply pad on TopMetal1, and
# the VDD pad's TopMetal2 landing on that rail.
set ::pad_rail {VDD {140.0 158.0} VSS {160.0 178.0}}
set ::pad_landing_start 141.5
set ::pad_strap_width 30.0
set ::pad_strap_clearance 5.0

proc top_via {cols rows} {
  set name "pad_via_${cols}x${rows}"
  set block [ord::get_db_block]
  set via [$block findVia $name]
  if {$via ne "NULL"} {
    return $via
  }
  set tech [ord::get_db_tech]
  set params [odb::dbViaParams]
  $params setBottomLayer [$tech findLayer TopMetal1]
  $params setCutLayer [$tech findLayer TopVia2]
  $params setTopLayer [$tech findLayer TopMetal2]
  $params setXCutSize [um 0.9]
  $params setYCutSize [um 0.9]
  $params setXCutSpacing [um 1.06]
  $params setYCutSpacing [um 1.06]
  foreach side {XBottom YBottom XTop YTop} {
    $params set${side}Enclosure [um 0.5]
  }
  $params setNumCutCols $cols
  $params setNumCutRows $rows
  set via [odb::dbVia_create $block $name]
  $via setViaGenerateRule [$tech findViaGenerateRule viaTop2Array]
  $via setViaParams $params
  return $via
}

# Via arrays over a stretch of a strap, between the net's own vias there; n and t in dbu
proc place_top_vias {swire frame n0 n1 t0 t1} {
  lassign [frame_rect $frame $n0 $n1 $t0 $t1] x0 y0 x1 y1
  set along_x [expr {[lindex $frame 0] in {N S}}]
  set gap [um 0.2]
  set taken {}
  foreach other [[$swire getNet] getSWires] {
    foreach sbox [$other getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set via [$sbox getBlockVia]
      if {$via eq "NULL"} {
        set via [$sbox getTechVia]
      }
      if {[[$via getTopLayer] getName] ne "TopMetal2" \
          || [$sbox xMax] < $x0 || [$sbox xMin] > $x1 || [$sbox yMax] < $y0 || [$sbox yMin] > $y1} {
        continue
      }
      if {$along_x} {
        lappend taken [list [expr {[$sbox xMin] - $gap}] [expr {[$sbox xMax] + $gap}]]
      } else {
        lappend taken [list [expr {[$sbox yMin] - $gap}] [expr {[$sbox yMax] + $gap}]]
      }
    }
  }

  set pieces [list [list $t0 $t1]]
  foreach interval $taken {
    lassign $interval a b
    set left {}
    foreach piece $pieces {
      lassign $piece p q
      if {$b <= $p || $a >= $q} {
        lappend left $piece
        continue
      }
      if {$a > $p} {
        lappend left [list $p $a]
      }
      if {$b < $q} {
        lappend left [list $b $q]
      }
    }
    set pieces $left
  }

  set pitch [um 1.96]
  set span [um 1.9]
  set placed 0
  foreach piece $pieces {
    lassign $piece p q
    lassign [frame_rect $frame $n0 $n1 $p $q] x0 y0 x1 y1
    set cols [expr {($x1 - $x0 - $span) / $pitch + 1}]
    set rows [expr {($y1 - $y0 - $span) / $pitch + 1}]

    # A piece with room for only one row of cuts is left out, so that each landing is one array of
    # at least two rows with its own current in the IR analysis.
    if {$cols < 2 || $rows < 2} {
      if {$q - $p >= $span} {
        set dbu [[ord::get_db_block] getDbUnitsPerMicron]
        puts [format "power: %s strap via piece of %d x %d cuts at %.3f %.3f left out" \
          [[$swire getNet] getName] [expr {max($cols, 0)}] [expr {max($rows, 0)}] \
          [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]]
      }
      continue
    }
    odb::dbSBox_create $swire [top_via $cols $rows] [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] STRIPE
    incr placed
  }
  if {$placed == 0} {
    error "pads: no room for a via on the [[$swire getNet] getName] strap"
  }
}

# The pad's side, its outer edge and the sense of the inward normal
proc pad_frame {inst} {
  set box [$inst getBBox]
  set die [[ord::get_db_block] getDieArea]
  set gaps [list \
    W [expr {[$box xMin] - [$die xMin]}] E [expr {[$die xMax] - [$box xMax]}] \
    S [expr {[$box yMin] - [$die yMin]}] N [expr {[$die yMax] - [$box yMax]}]]
  set side W
  set best [dict get $gaps W]
  dict for {name gap} $gaps {
    if {$gap < $best} {
      set side $name
      set best $gap
    }
  }
  switch $side {
    W { return [list W [$box xMin] 1 [$box yMin] [$box yMax]] }
    E { return [list E [$box xMax] -1 [$box yMin] [$box yMax]] }
    S { return [list S [$box yMin] 1 [$box xMin] [$box xMax]] }
    N { return [list N [$box yMax] -1 [$box xMin] [$box xMax]] }
  }
}

# A rectangle from inward distances n0..n1 and tangential t0..t1 (dbu), as x0 y0 x1 y1
proc frame_rect {frame n0 n1 t0 t1} {
  lassign $frame side edge sense
  set a [expr {$edge + $sense * $n0}]
  set b [expr {$edge + $sense * $n1}]
  if {$side in {W E}} {
    return [list [expr {min($a, $b)}] $t0 [expr {max($a, $b)}] $t1]
  }
  return [list $t0 [expr {min($a, $b)}] $t1 [expr {max($a, $b)}]]
}

# Inward distances in um of the ring line of a net on the pad's side, and its layer
proc ring_line {net frame} {
  lassign $frame side edge sense t0 t1
  set middle [expr {($t0 + $t1) / 2}]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [$sbox getWireShapeType] ne "RING"} {
        continue
      }
      if {$side in {W E}} {
        set along [expr {[$sbox yMin] <= $middle && [$sbox yMax] >= $middle && [$sbox getDY] > [$sbox getDX]}]
        set near [$sbox xMin]
        set far [$sbox xMax]
      } else {
        set along [expr {[$sbox xMin] <= $middle && [$sbox xMax] >= $middle && [$sbox getDX] > [$sbox getDY]}]
        set near [$sbox yMin]
        set far [$sbox yMax]
      }
      if {!$along} {
        continue
      }
      set n0 [expr {$sense * ($near - $edge) / 1000.0}]
      set n1 [expr {$sense * ($far - $edge) / 1000.0}]
      set line [list [expr {min($n0, $n1)}] [expr {max($n0, $n1)}] [[$sbox getTechLayer] getName]]
      if {![info exists nearest] || [lindex $line 0] < [lindex $nearest 0]} {
        set nearest $line
      }
    }
  }
  if {![info exists nearest]} {
    error "pads: no ring line of [$net getName] beside $side pad at [expr {$middle / 1000.0}] um"
  }
  return $nearest
}

# True if a rectangle keeps the clearance from every other supply net's shapes on the layer
proc clear_of_others {net layer rect} {
  set block [ord::get_db_block]
  set margin [um $::pad_strap_clearance]
  lassign $rect x0 y0 x1 y1
  foreach other {VDD VSS} {
    if {$other eq [$net getName]} {
      continue
    }
    foreach swire [[$block findNet $other] getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne $layer} {
          continue
        }
        if {[$sbox xMin] < $x1 + $margin && [$sbox xMax] > $x0 - $margin \
            && [$sbox yMin] < $y1 + $margin && [$sbox yMax] > $y0 - $margin} {
          return 0
        }
      }
    }
  }
  return 1
}

# The strap's pieces as {layer n0 n1} from the pad inwards, and the vias as {n0 n1}
proc strap_plan {net frame} {
  set name [$net getName]
  lassign [dict get $::pad_rail $name] rail_start rail_end
  set line [ring_line $net $frame]
  lassign $line line_start line_end line_layer
  if {$line_layer eq "TopMetal1"} {
    # upright ring line under a TopMetal2 strap
    set start [expr {$name eq "VDD" ? $::pad_landing_start : $rail_start}]
    set pieces [list [list TopMetal2 $start $line_end]]
    set vias [list [list $line_start $line_end]]
    if {$name eq "VSS"} {
      lappend vias [list $rail_start $rail_end]
    }
    return [list $pieces $vias]
  }

  # Along a TopMetal2 ring line, VSS is the outer line and meets its strap on the same layer.
  # The VDD strap crosses it on TopMetal1 beside the pad, since the pad's own VSS rail lies on
  # TopMetal1 between the VDD rail and the core.
  if {$name eq "VSS"} {
    return [list [list [list TopMetal2 $rail_start $line_end]] [list [list $rail_start $rail_end]]]
  }
  set outer [ring_line [[ord::get_db_block] findNet VSS] $frame]
  set drop_end [expr {[lindex $outer 0] - $::pad_strap_clearance - 0.76}]
  set drop_start [expr {$drop_end - 9.0}]
  if {$drop_start < 181.0} {
    error "pads: no room for the VDD strap's drop between the pad and the ring"
  }
  set pieces [list [list TopMetal2 $::pad_landing_start $drop_end] [list TopMetal1 $drop_start $line_end]]
  set vias [list [list $drop_start $drop_end] [list $line_start $line_end]]
  return [list $pieces $vias]
}

proc add_pad_strap {inst net} {
  set frame [pad_frame $inst]
  lassign $frame side edge sense pad_start pad_end
  lassign [strap_plan $net $frame] pieces vias

  # The strap slides along the pad to keep clear of the other net's straps.
  set width [um $::pad_strap_width]
  set low [expr {$pad_start + [um 8.0]}]
  set high [expr {$pad_end - [um 8.0] - $width}]
  set centre [expr {($pad_start + $pad_end - $width) / 2}]
  set offsets [list $centre]
  for {set step [um 1.0]} {$centre - $step >= $low || $centre + $step <= $high} {incr step [um 1.0]} {
    lappend offsets [expr {$centre - $step}] [expr {$centre + $step}]
  }
  set chosen ""
  foreach t0 $offsets {
    if {$t0 < $low || $t0 > $high} {
      continue
    }
    set clear 1
    foreach piece $pieces {
      lassign $piece layer n0 n1
      set rect [frame_rect $frame [um $n0] [um $n1] $t0 [expr {$t0 + $width}]]
      if {![clear_of_others $net $layer $rect]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      set chosen $t0
      break
    }
  }
  if {$chosen eq ""} {
    error "pads: no clear place for the [$net getName] strap of [$inst getName]"
  }

  set tech [ord::get_db_tech]
  set swire [odb::dbSWire_create $net ROUTED]
  set t1 [expr {$chosen + $width}]
  foreach piece $pieces {
    lassign $piece layer n0 n1
    odb::dbSBox_create $swire [$tech findLayer $layer] {*}[frame_rect $frame [um $n0] [um $n1] $chosen $t1] STRIPE
  }
  foreach via $vias {
    lassign $via n0 n1
    place_top_vias $swire $frame [um $n0] [um $n1] $chosen $t1
  }

  # feed point: the strap's middle over the pad's own rail
  lassign [dict get $::pad_rail [$net getName]] rail_start rail_end
  lassign [frame_rect $frame [um $rail_start] [um $rail_end] $chosen $t1] x0 y0 x1 y1
  puts [format "power: feed %s TopMetal2 %.3f %.3f %s" [$net getName] [expr {($x0 + $x1) / 2000.0}] \
    [expr {($y0 + $y1) / 2000.0}] [$inst getName]]
}

# The I/O supply has no wires outside the pad ring: its feed points are the bond pins.
proc bond_feed {inst net} {
  set frame [pad_frame $inst]
  lassign $frame side edge sense pad_start pad_end
  lassign [frame_rect $frame 0 [um 3.0] $pad_start $pad_end] x0 y0 x1 y1
  puts [format "power: feed %s TopMetal2 %.3f %.3f %s" $net [expr {($x0 + $x1) / 2000.0}] \
    [expr {($y0 + $y1) / 2000.0}] [$inst getName]]
}

set straps 0
foreach inst [[ord::get_db_block] getInsts] {
  switch [[$inst getMaster] getName] {
    sg13g2_IOPadVdd { set net VDD }
    sg13g2_IOPadVss { set net VSS }
    sg13g2_IOPadIOVdd { bond_feed $inst IOVDD; continue }
    sg13g2_IOPadIOVss { bond_feed $inst IOVSS; continue }
    default { continue }
  }
  add_pad_strap $inst [[ord::get_db_block] findNet $net]
  incr straps
}
if {$straps != 12} {
  error "pads: $straps core supply pads strapped, 12 expected"
}
