# Queries shared by the stages

proc pad_of_port {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    error "pads: no port $port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      return [[$iterm getInst] getName]
    }
  }
  error "pads: port $port has no pad"
}

# Follows a clock net back through buffers, inverters and clock gates to its pad.
# Returns the port and the number of inversions on the way.
proc clock_root {net} {
  set inversions 0
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [list "" $inversions]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isPad]} {
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] eq "pad"} {
          return [list [[[$iterm getNet] get1stBTerm] getName] $inversions]
        }
      }
    }
    switch -glob $master {
      sg13g2_inv_* { set input A; incr inversions }
      sg13g2_buf_* { set input A }
      sg13g2_slgcp_* - sg13g2_lgcp_* { set input CLK }
      default { return [list "" $inversions] }
    }
    set net [[$inst findITerm $input] getNet]
  }
  return [list "" $inversions]
}

proc pad_net {port pin} {
  set inst [[ord::get_db_block] findInst [pad_of_port $port]]
  return [[$inst findITerm $pin] getNet]
}

# The pin of a pad cell under its bond pad: the 70 x 3 um strip on TopMetal2 at the cell's outer edge
proc bond_pin {pad} {
  set found {}
  foreach iterm [$pad getITerms] {
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "TopMetal2" && [$box yMin] == 0 \
            && [$box xMin] == [um 5.0] && [$box xMax] == [um 75.0] && [$box yMax] == [um 3.0]} {
          lappend found $iterm
        }
      }
    }
  }
  if {[llength [lsort -unique $found]] != 1} {
    error "pads: [$pad getName] has [llength [lsort -unique $found]] bond pins"
  }
  return [lindex $found 0]
}

# The router's extraction counts a bond pad's six layers of pin metal as wire on its port (1.6 pF
# on each), which the sign-off does not. The bond pads leave their nets while it runs.
proc lift_bond_pads {} {
  set lifted {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::bond_pad} {
      set iterm [$inst findITerm pad]
      lappend lifted $iterm [$iterm getNet]
      $iterm disconnect
    }
  }
  return $lifted
}

proc restore_bond_pads {lifted} {
  foreach {iterm net} $lifted {
    $iterm connect $net
  }
}

# Register clock pins below a clock gate's output net, through the buffers between
proc gated_clock_pins {net {depth 0}} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] && $depth < 16} {
      set out [$inst findITerm X]
      if {[$out getNet] ne "NULL"} {
        lappend pins {*}[gated_clock_pins [$out getNet] [expr {$depth + 1}]]
      }
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend pins $iterm
    }
  }
  return $pins
}

# Centre of a list of pins, in database units
proc pins_centre {pins} {
  set x 0.0
  set y 0.0
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  return [list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]]
}

# Each clock gate moves to the centre of its registers, so that the wire below it, which every
# gated edge charges, stays short. The legalizer then finds it a free site nearby.
proc place_clock_gates {} {
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]] || [$inst isFixed]} {
      continue
    }
    set pins [gated_clock_pins [[$inst findITerm GCLK] getNet]]
    if {![llength $pins]} {
      continue
    }
    lassign [pins_centre $pins] x y
    set box [$inst getBBox]
    $inst setLocation [expr {round($x - [$box getDX] / 2.0)}] [expr {round($y - [$box getDY] / 2.0)}]
    incr moved
  }
  puts "place: $moved clock gates moved to the centre of their registers"
}
