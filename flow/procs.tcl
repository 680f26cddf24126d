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
