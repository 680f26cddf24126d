# Metal-only change, routing step, in a scratch session from the pruned DEF. Every net's wiring is
# held as fixed special wiring, so that nothing already drawn moves. Only the connections of the
# plan are routed, with Metal4 on top: a net that keeps wiring is joined at one kept pin (its other
# pins leave it for this session), and a new net is routed between its pins.
source [file join [file dirname [info script]] config.tcl]

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

set eco_dir $::env(ECO_DIR)
read_lef $::tech_lef
foreach lef $::cell_lefs {
  read_lef $lef
}
read_def $eco_dir/2_pruned.def
set block [ord::get_db_block]

# plan: route NET ANCHOR_INST ANCHOR_PIN (or -) then the new pins
set routes {}
set channel [open $eco_dir/2_plan.txt]
foreach line [split [read $channel] "\n"] {
  if {[lindex $line 0] eq "route"} {
    dict set routes [lindex $line 1] [lrange $line 2 end]
  }
}
close $channel

proc find_iterm {inst_name pin} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    fail "no instance $inst_name"
  }
  return [$inst findITerm $pin]
}

# Every routed wire becomes fixed special wiring of its own net. The vias on a net's joining pin
# are left out of this session, since the router takes them for obstacles and finds no way onto
# the pin; they stay in the layout.
proc hold_wiring {net {skip_box {}}} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set swire [odb::dbSWire_create $net FIXED]
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  set count 0
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      if {$skip_box ne {}} {
        lassign $skip_box x1 y1 x2 y2
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
          continue
        }
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr count
  }
  odb::dbWire_destroy $wire
  return $count
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# the connections to route; a net with an anchor loses its other old pins for this session
set held_nets 0
set held_shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $routes $name]} {
    incr held_shapes [hold_wiring $net]
    $net setSpecial
    incr held_nets
    continue
  }
  set items [dict get $routes $name]
  set targets {}
  foreach {inst_name pin} [lrange $items 2 end] {
    lappend targets "$inst_name/$pin"
  }
  set skip_box {}
  if {[lindex $items 0] ne "-"} {
    set anchor [find_iterm {*}[lrange $items 0 1]]
    set box [$anchor getBBox]
    set skip_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend targets [pin_name $anchor]
    foreach iterm [$net getITerms] {
      if {[lsearch -exact $targets [pin_name $iterm]] < 0} {
        $iterm disconnect
      }
    }
  }
  incr held_shapes [hold_wiring $net $skip_box]
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [pin_name $iterm]
  }
  if {[llength $pins] != [llength $targets]} {
    fail "$name has pins [join $pins {, }], the plan [join $targets {, }]"
  }
  puts "eco: route $name between [join $pins {, }]"
}
puts "eco: $held_nets nets and $held_shapes shapes held as fixed special wiring"

set_routing_layers -signal Metal2-Metal4
global_route -verbose
detailed_route -output_drc $eco_dir/3_route_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal4 \
  -verbose 1
set markers 0
if {[file exists $eco_dir/3_route_drc.rpt]} {
  set channel [open $eco_dir/3_route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
# In this session the joined nets lack their other pins, so the router also counts their kept
# wiring against those pins. The spliced layout is checked with every pin in place.
puts "eco: $markers markers from the router's checker in the scratch session"
# The held wiring is dropped again, since only the new routes are read from this session.
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
}
write_def $eco_dir/3_scratch.def
