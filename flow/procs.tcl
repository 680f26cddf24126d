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

# Bond pads stay off their nets while the layout is built, since the router's extraction would
# count their six layers of pin metal as wire on the ports (1.6 pF on each). The final views join
# each to the net of its pad cell's bond pin.
proc join_bond_pads {} {
  set block [ord::get_db_block]
  set joined 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::bond_pad} {
      continue
    }
    set pad [$block findInst [string map {u_bond_ u_pad_} [$inst getName]]]
    if {$pad eq "NULL"} {
      error "pads: bond pad [$inst getName] belongs to no pad cell"
    }
    set net [[bond_pin $pad] getNet]
    if {$net eq "NULL"} {
      error "pads: the bond pin of [$pad getName] is on no net"
    }
    [$inst findITerm pad] connect $net
    incr joined
  }
  return $joined
}
