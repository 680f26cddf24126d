# Pad ring: pads by side in the order of the data flow, supply pads facing the notch

set block [ord::get_db_block]

proc supply_pad {kind index} {
  set inst [[ord::get_db_block] findInst u_pad_${kind}${index}]
  if {$inst eq "NULL"} {
    error "pads: no supply pad u_pad_${kind}${index}"
  }
  return [$inst getName]
}

proc bus_ports {name high low} {
  set ports {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend ports "${name}\[$bit\]"
  }
  return $ports
}

# Spreads pads evenly over a stretch of a side; each entry is a port or a supply pad {kind index}.
proc place_side {row from to entries} {
  set count [llength $entries]
  set pitch [expr {($to - $from) / double($count)}]
  if {$pitch < $::pad_width + 10.0} {
    error "pads: $count pads do not fit between $from and $to on $row"
  }
  set position [expr {$from + $pitch / 2.0}]
  foreach entry $entries {
    if {[llength $entry] == 2} {
      set name [supply_pad {*}$entry]
    } else {
      set name [pad_of_port $entry]
    }
    set start [expr {round(($position - $::pad_width / 2.0) / 0.005) * 0.005}]
    place_pad -row $row -location $start $name
    set position [expr {$position + $pitch}]
  }
}

make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite \
  -corner_site sg13g2_cornerSite -offset $::pad_offset

set die_side [expr {2 * $::core_origin + $::core_side}]
set ring_low [expr {$::pad_offset + $::pad_height}]
set ring_high [expr {$die_side - $::pad_offset - $::pad_height}]
set middle [expr {$die_side / 2.0}]
set third [expr {$::core_origin + $::core_side / 3.0}]
set two_thirds [expr {$::core_origin + 2.0 * $::core_side / 3.0}]
set spine [expr {$::core_origin + $::macro_edge + 784.48 + $::macro_channel_min / 2.0}]

# west: input port in the lower half, bit order rising with the scan chains
place_side IO_WEST $ring_low $middle [concat in_ready in_valid [bus_ports in_data 3 0] in_clk [bus_ports in_data 7 4]]
place_side IO_WEST $middle $ring_high {{vdd 0} {vss 0} {iovdd 0} {iovss 0} {vdd 1} {vss 1}}

# north: clock and reset at the spine, the top bits of the output bus at the east end
place_side IO_NORTH $ring_low [expr {$spine - 300.0}] {{iovdd 1} {iovss 1}}
place_side IO_NORTH [expr {$spine - 100.0}] [expr {$spine + 100.0}] {clk rst_n}
place_side IO_NORTH [expr {$spine + 300.0}] [expr {$ring_high - 500.0}] {{vdd 2} {vss 2} {iovdd 2} {iovss 2}}
place_side IO_NORTH [expr {$ring_high - 450.0}] $ring_high [bus_ports out_data 15 13]

# east: supply pads face the notch, the output port takes the upper two thirds
place_side IO_EAST $ring_low $third {{vdd 3} {vss 3} {iovdd 3} {iovss 3} {vdd 4} {vss 4}}
place_side IO_EAST $third $ring_high [concat out_ready out_valid out_last [bus_ports out_data 5 0] out_clk [bus_ports out_data 12 6]]

# south: test and status west of the notch, supply pads facing it
place_side IO_SOUTH $ring_low $two_thirds {tck tms tdi tdo trst_n test_mode scan_en stat_busy stat_fetch stat_error stat_full}
place_side IO_SOUTH $two_thirds $ring_high {{iovdd 4} {iovss 4} {vdd 5} {vss 5} {iovdd 5} {iovss 5}}

place_corners sg13g2_Corner

# The gaps keep every pad off its neighbours; fillers close the ring.
set fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$fillers
}

add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
connect_by_abutment
remove_io_rows

# ports on their pads' bond pins
place_io_terminals [get_pins -quiet */pad]

# One bond pad on each pad cell's bond pin, outside the cell and on the pin's net. The command
# also gives each signal port a TopMetal2 pin on its bond pad, which the move below takes off, and
# makes ports of the supply nets, which are taken off here: the grid makes its own.
set ports {}
foreach bterm [$block getBTerms] {
  lappend ports [$bterm getName]
}
place_bondpad -bond $::bond_pad u_pad_* -offset [list 5.0 [expr {-$::bond_pad_size}]]
foreach bterm [$block getBTerms] {
  if {[$bterm getName] ni $ports} {
    odb::dbBTerm_destroy $bterm
  }
}
set bond_pads 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::bond_pad} {
    continue
  }
  set pad_name [string range [$inst getName] [string length IO_BOND_] end]
  if {![string match u_pad_* $pad_name] || [$block findInst $pad_name] eq "NULL"} {
    error "pads: bond pad [$inst getName] belongs to no pad cell"
  }
  set net [[$inst findITerm pad] getNet]
  if {$net eq "NULL" || $net ne [[bond_pin [$block findInst $pad_name]] getNet]} {
    error "pads: bond pad of $pad_name is not on the net of its bond pin"
  }
  $inst rename [string map {u_pad_ u_bond_} $pad_name]
  $inst setPlacementStatus FIRM
  incr bond_pads
}
puts "floorplan: $bond_pads bond pads of $::bond_pad"

# The terminals land on the bond pin's top layer, TopMetal2, but no signal may run above Metal5.
# The bond pin has the same shape on every metal, so each port moves to its Metal5 shape.
set metal5 [[ord::get_db_tech] findLayer Metal5]
set moved 0
foreach bterm [$block getBTerms] {
  set bond_pin ""
  foreach iterm [[$bterm getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isPad] && [[$iterm getMTerm] getName] eq "pad"} {
      set bond_pin $iterm
    }
  }
  if {$bond_pin eq ""} {
    error "pads: port [$bterm getName] is on no bond pin"
  }
  set shapes {}
  foreach mpin [[$bond_pin getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] eq $metal5} {
        set rect [$box getBox]
        [[$bond_pin getInst] getTransform] apply $rect
        lappend shapes $rect
      }
    }
  }
  if {[llength $shapes] == 0} {
    error "pads: the bond pin of [$bterm getName] has no Metal5 shape"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  foreach rect $shapes {
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $metal5 [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
    $bpin setPlacementStatus FIRM
  }
  incr moved
}
puts "floorplan: $moved ports on the Metal5 shapes of their bond pins"
