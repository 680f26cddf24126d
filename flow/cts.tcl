# Clock trees, early SRAM clocks, the forwarded clock's tap, timing and hold repair
source [file join [file dirname [info script]] scenes.tcl]

load_scenes $::build/pnr/2_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $::signal_layers -clock $::clock_layers

# SRAM clock pins
# The SRAMs come off the tree while it is built and are hung back on it about 0.5 ns ahead of the
# registers, which moves slack onto the read paths (DOUT registers) and off the address and data pins.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[string match {*CLK} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend pins $iterm
    }
  }
  dict set sram_clock_pins [$inst getName] $pins
}
set sram_clock_net [[lindex [dict get $sram_clock_pins [lindex [dict keys $sram_clock_pins] 0]] 0] getNet]
dict for {name pins} $sram_clock_pins {
  foreach iterm $pins {
    if {[$iterm getNet] ne $sram_clock_net} {
      fail "cts: SRAM $name has clock pins on more than one net"
    }
    $iterm disconnect
  }
}
puts "cts: [dict size $sram_clock_pins] SRAMs off the tree of [$sram_clock_net getName]"

# tree
# Leaves drive at most 8 sinks, the fanout limit of the library on every net, clocks included.
# A leaf drives 8 flops on up to 60 um of wire, about 40 fF, within the slew aim from a buf_1 or buf_2;
# the larger buffers serve the trunks.
set_cts_config -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -buf_list {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16
# Options of the tree builder that only the router's own version takes come from CTS_ARGS.
set tree_options {}
if {[info exists ::env(CTS_ARGS)]} {
  set tree_options $::env(CTS_ARGS)
}
clock_tree_synthesis {*}$tree_options

# The top levels of the core clock's tree span the die, and a single buf_16 on 2.4 to 3.8 mm of
# routed wire gave up to 0.43 ns of slew at the slow corner: repeaters every millimetre.
repair_clock_nets -max_wire_length $::clock_max_wire
propagate_clocks
estimate_parasitics -placement
trim_clock_drivers func_slow [expr {0.8 * $::clock_slew_limit}] 0.5 cts

# Arrival of a clock pin at the slow corner, rising edge
proc clock_arrival {pin} {
  return [get_property [get_pins [string map {[ \\[ ] \\]} $pin]] arrival_max_rise]
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nets of the core clock's tree, with the arrival at their driver and their fanout
proc tree_nets {root} {
  set found {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        continue
      }
      incr loads
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set out [$inst findITerm X]
        if {[$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      }
    }
    if {$driver ne "" && ![[[$driver getInst] getMaster] isPad]} {
      dict set found [$net getName] [list $net [clock_arrival [iterm_name $driver]] $loads]
    }
  }
  return $found
}

set_scene func_slow
set tree [tree_nets $sram_clock_net]
set leaf_sum 0.0
set leaf_count 0
foreach {name entry} $tree {
  lassign $entry net arrival loads
  set leaf 1
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      set leaf 0
    }
  }
  if {$leaf} {
    set leaf_sum [expr {$leaf_sum + $arrival}]
    incr leaf_count
  }
}
set register_latency [expr {$leaf_sum / $leaf_count}]
puts [format "cts: %d nets in the tree of clk, %d leaves, mean leaf arrival %.3f ns" [dict size $tree] $leaf_count $register_latency]

# Wire from a point to the nearest pin of a net, in um
proc net_distance {net x y} {
  global dbu
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  set dx [expr {max(0, $x0 - $x, $x - $x1)}]
  set dy [expr {max(0, $y0 - $y, $y - $y1)}]
  return [expr {($dx + $dy) / double($dbu)}]
}

# Hangs pins on a new buffer beside them, driven from the tree net nearest in arrival to the aim
# and within reach; that net keeps its fanout under the limit. Returns the buffer.
# A tap on the tree's top nets once added 2.8 mm of wire to the root's buf_16 (0.59 ns of slew), so
# no net farther than the reach is taken while a nearer one is free. Taps of 1.4 to 1.6 mm on
# repeated nets kept the slew limit.
set ::clock_hang_reach 1500.0
# Run 018 hung six taps on one buf_16 net, 3.46 mm of wire with 0.46 ns of slew at the taps' inputs,
# and that tap net came out 0.56 ns earlier routed than estimated. A tree net takes at most two taps.
set ::taps_per_net 2
set ::tap_names {}
proc net_taps {net skip} {
  set count 0
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {$name ne $skip && [dict exists $::tap_names $name]} {
      incr count
    }
  }
  return $count
}

proc pick_net {x y aim delay {late_weight 1.0} {reach_first 0} {skip ""}} {
  global tree dbu
  if {$reach_first == 0} {
    set reach_first $::clock_hang_reach
  }
  foreach reach [list $reach_first 1e9] {
    set best ""
    set best_cost 1e9
    foreach {net_name entry} $tree {
      lassign $entry net arrival loads
      if {$loads >= 7 || [net_taps $net $skip] >= $::taps_per_net} {
        continue
      }
      set distance [net_distance $net $x $y]
      if {$distance > $reach} {
        continue
      }
      # 300 um of clock wire cost about 30 ps at the slow corner
      set error [expr {$arrival + $delay - $aim}]
      set cost [expr {($error > 0 ? $late_weight * $error : -$error) + $distance * 1e-4}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best $net_name
      }
    }
    if {$best ne ""} {
      return $best
    }
    puts [format "cts: no tree net within %.0f um of (%.1f, %.1f)" $reach_first [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  return $best
}

proc take_net {net_name} {
  global tree
  lassign [dict get $tree $net_name] net arrival loads
  dict set tree $net_name [list $net $arrival [expr {$loads + 1}]]
  return $net
}

proc hang {pins aim name {late_weight 1.0} {reach 0}} {
  global dbu
  lassign [iterm_center [lindex $pins 0]] x y
  set net_name [pick_net $x $y $aim 0.3 $late_weight $reach]
  set net [take_net $net_name]
  set names {}
  foreach iterm $pins {
    $iterm connect $net
    lappend names [iterm_name $iterm]
  }
  set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins [string map {[ \\[ ] \\]} $names]] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name ${name}_clkbuf -net_name ${name}_clk]
  set inst [[ord::get_db_block] findInst [get_full_name $buffer]]
  dict set ::tap_names [$inst getName] 1
  return $inst
}

# Repeaters left driving nothing once a tap has moved, up to the tree net that fed them
proc drop_unloaded {net} {
  global tree
  while {$net ne "NULL" && [llength [$net getITerms]] == 1} {
    set inst [[lindex [$net getITerms] 0] getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return
    }
    set feed [[$inst findITerm A] getNet]
    set tree [dict remove $tree [$net getName]]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $feed
  }
}

# Moves a hung buffer's input to another tree net once its own delay is known.
proc retarget {buffer pin aim {late_weight 1.0} {reach 0}} {
  global tree
  set input [$buffer findITerm A]
  set old [$input getNet]
  set delay [expr {[clock_arrival $pin] - [lindex [dict get $tree [$old getName]] 1]}]
  lassign [iterm_center $input] x y
  set net_name [pick_net $x $y $aim $delay $late_weight $reach [$buffer getName]]
  if {$net_name ne [$old getName]} {
    $input disconnect
    $input connect [take_net $net_name]
    drop_unloaded $old
  }
}

# Status registers
# The status pins have no budget at the pin and their pads take 4.6 ns into 10 pF at the slow corner,
# so a status register at the end of a deep leaf misses (by 0.115 ns in run 018's first build, at
# 4.28 ns). Their clock pins are hung on the tree like the SRAMs', 0.15 ns ahead of the registers:
# they count among the registers on port paths, which the sign-off holds within 0.5 ns of their mean,
# and at 0.5 ns ahead stat_fetch came 0.70 ns early in run 018.
set aims {}
set sram_aim [expr {$register_latency - 0.5}]
set status_aim [expr {$register_latency - 0.15}]
dict for {name pins} $sram_clock_pins {
  dict set aims $name $sram_aim
}
set status_registers {}
foreach inst [$block getInsts] {
  if {[regexp {^u_core\.(stat_[a-z]+)\$} [$inst getName] -> port]} {
    dict set status_registers $port $inst
  }
}
foreach port {stat_busy stat_fetch stat_error stat_full} {
  if {![dict exists $status_registers $port]} {
    error "cts: no register for $port"
  }
  set register [dict get $status_registers $port]
  set pin [$register findITerm CLK]
  set leaf [$pin getNet]
  $pin disconnect
  drop_unloaded $leaf
  dict set sram_clock_pins u_core.$port.register [list $pin]
  dict set aims u_core.$port.register $status_aim
}

set hung {}
dict for {name pins} $sram_clock_pins {
  dict set hung $name [hang $pins [dict get $aims $name] [lindex [split $name .] end-1]]
}

# Forwarded clock
# The output pads' delay into 10 pF is 3 to 4 times longer at the slow corner than at the fast one, so
# any difference between the pads of out_clk and of the data is magnified there. Every output pad
# of the port therefore gets the same strong driver beside it, kept out of later repairs.
set port_pads {}
foreach port [get_ports {out_data[*] out_valid out_last}] {
  lappend port_pads [pad_of_port [get_full_name $port]]
}
foreach pad $port_pads {
  set input [[[ord::get_db_block] findInst $pad] findITerm c2p]
  lassign [iterm_center $input] x y
  set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins $pad/c2p] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name ${pad}_driver -net_name ${pad}_c2p]
  set_dont_touch $buffer
  set_dont_touch [get_nets -of_objects [get_pins $pad/c2p]]
}

# out_clk leaves from the tree beside the output registers, 1 ns ahead of them at the slow corner.
# Tree buffers slow down less than delay cells from the fast to the slow corner, so that lead gives the
# data the 1 ns lag at the fast corner at a smaller cost at the slow one than hold cells alone would.
set out_clk_pin [[[ord::get_db_block] findInst u_pad_out_clk] findITerm c2p]
set out_register [get_full_name [get_pins {u_core.u_store.u_out_port.out_data\[0\]*/CLK}]]
set out_aim [expr {[clock_arrival $out_register] - 1.0}]
# In run 011 no tree net within the taps' reach of the east edge came early enough, and the routed
# tap led by 0.59 ns. The out_clk tap therefore reaches the whole tree, its long wire repeated as the
# tree's own, and a net that arrives late costs ten times one that arrives early.
set out_late_weight 10.0
set out_reach 1e9
$out_clk_pin disconnect
set out_clk_buffer [hang [list $out_clk_pin] $out_aim out_clk $out_late_weight $out_reach]
detailed_placement

# two rounds, since the wire to the new net changes the delay
for {set round 0} {$round < 2} {incr round} {
  estimate_parasitics -placement
  dict for {name buffer} $hung {
    retarget $buffer [iterm_name [lindex [dict get $sram_clock_pins $name] 0]] [dict get $aims $name]
  }
  retarget $out_clk_buffer u_pad_out_clk/c2p $out_aim $out_late_weight $out_reach
}

# Taps far from their net get repeaters as the tree's own long wires do, and are aimed again with
# the repeaters' delay in; the tree is read anew without the taps' own nets.
set taps [concat [dict values $hung] $out_clk_buffer]
for {set round 0} {$round < 2} {incr round} {
  repair_clock_nets -max_wire_length $::clock_max_wire
  detailed_placement
  estimate_parasitics -placement
  set tree [tree_nets $sram_clock_net]
  foreach buffer $taps {
    set tap_net [[$buffer findITerm X] getNet]
    if {[dict exists $tree [$tap_net getName]]} {
      set tree [dict remove $tree [$tap_net getName]]
    }
  }
  dict for {name buffer} $hung {
    retarget $buffer [iterm_name [lindex [dict get $sram_clock_pins $name] 0]] [dict get $aims $name]
  }
  retarget $out_clk_buffer u_pad_out_clk/c2p $out_aim $out_late_weight $out_reach
}
repair_clock_nets -max_wire_length $::clock_max_wire
detailed_placement
foreach buffer $taps {
  set_dont_touch [get_cells [$buffer getName]]
}

# Output registers
# The out_clk tap reaches its pad no earlier than through the root net and 3 mm of repeated wire, 0.8
# ns ahead of the output registers in the first layout of this floorplan with spares. The registers'
# clock goes behind buffers until the estimate leads by 1.2 ns, which keeps the 0.2 ns that the routed
# layout of run 011 lost against its estimate, and stays within 0.25 ns after the registers' mean,
# inside the sign-off's window for registers on port paths.
set out_clock_pins [get_pins {u_core.u_store.u_out_port.out_data*/CLK u_core.u_store.u_out_port.out_valid*/CLK
  u_core.u_store.u_out_port.out_last*/CLK}]
set out_delay_buffers {}
for {set round 0} {$round < 6 \
    && [clock_arrival $out_register] - [clock_arrival u_pad_out_clk/c2p] < 1.2 \
    && [clock_arrival $out_register] < $register_latency + 0.15} {incr round} {
  set groups {}
  foreach pin $out_clock_pins {
    dict lappend groups [get_full_name [get_nets -of_objects $pin]] $pin
  }
  dict for {net pins} $groups {
    lappend out_delay_buffers [insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pins -buffer_name out_register_delay \
      -net_name out_register_clk]
  }
  estimate_parasitics -placement
}
foreach buffer $out_delay_buffers {
  set_dont_touch $buffer
}
detailed_placement
estimate_parasitics -placement
puts [format "cts: %d buffers ahead of the output registers, out_clk pad input at %.3f ns, out_data\[0\] register at %.3f ns" \
  [llength $out_delay_buffers] [clock_arrival u_pad_out_clk/c2p] [clock_arrival $out_register]]

# in_clk tree delay
# In scan shift the tester drives clk and in_clk with one waveform, and the registers at the input
# pins (in_clk tree) and at the output pins (clk tree) are held to one mean arrival. The in_clk tree
# is small and over a nanosecond earlier, so a chain of buffers at its root brings its registers to
# within 0.3 ns of the core clock's.
set in_clk_register [get_full_name [get_pins {u_core.u_in_port.rise_data\[0\]*/CLK}]]
estimate_parasitics -placement
set delay_buffers {}
while {[llength $delay_buffers] < 24 && [clock_arrival $in_clk_register] < $register_latency - 0.3} {
  set root [get_nets [[pad_net in_clk p2c] getName]]
  lappend delay_buffers [insert_buffer -buffer_cell sg13g2_buf_4 -net $root -buffer_name in_clk_delay -net_name in_clk_delayed]
  estimate_parasitics -placement
}
foreach buffer $delay_buffers {
  set_dont_touch $buffer
}
detailed_placement
estimate_parasitics -placement
puts [format "cts: %d buffers ahead of the in_clk tree, its input registers at %.3f ns" [llength $delay_buffers] [clock_arrival $in_clk_register]]

dict for {name pins} $sram_clock_pins {
  set pin [iterm_name [lindex $pins 0]]
  puts [format "cts: %-36s clock at %.3f ns, %.3f ns ahead of the registers" $name [clock_arrival $pin] \
    [expr {$register_latency - [clock_arrival $pin]}]]
}
puts [format "cts: out_clk pad input at %.3f ns, out_data\[0\] register at %.3f ns" \
  [clock_arrival u_pad_out_clk/c2p] [clock_arrival $out_register]]

# clock-path transition
size_clock_drivers func_slow [expr {0.8 * $::clock_slew_limit}] cts
detailed_placement
estimate_parasitics -placement

# figures of the tree
foreach scene {func_slow func_fast} {
  report_clock_latency -scenes $scene
  report_clock_skew -scenes $scene
  report_clock_skew -hold -scenes $scene
}
set clock_buffers 0
foreach inst [$block getInsts] {
  if {[string match {clkbuf*} [$inst getName]] || [string match {*_clkbuf*} [$inst getName]]} {
    incr clock_buffers
  }
}
puts "cts: $clock_buffers clock buffers"
report_scenes cts

# timing repair behind the tree
repair_design
repair_timing -setup -setup_margin 0.0
report_scenes setup

# Hold into the SRAMs reads tight at sign-off, so every scene is repaired with 0.1 ns in hand.
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement
report_scenes hold
report_hold_cells hold
report_clock_gates hold

write_db $::build/pnr/3_cts.odb
write_def $::build/pnr/3_cts.def
