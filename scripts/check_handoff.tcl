# Read-back of the hand-off views: abstract LEF, netlist, and each corner's timing model

set handoff $::env(HANDOFF_DIR)
set part $::env(HANDOFF_PART)
set top thrush_sdd
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set srams {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist}
set corners {
  slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C slow_1p08V_125C}
  typ {sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C typ_1p20V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C fast_1p32V_m40C}
}

# Model against flat sign-off, per port: the model may be pessimistic by up to the clock
# reconvergence credit that flat timing takes on paths that leave through the clock tree, and
# optimistic by no more than the table interpolation error.
set optimistic_limit 0.05
set pessimistic_limit 0.30

set misses 0
proc miss {message} {
  puts "check_handoff: $::part: $message"
  incr ::misses
}

proc finish {} {
  if {$::misses > 0} {
    puts "check_handoff: $::part: $::misses misses"
    exit 1
  }
  puts "check_handoff: $::part: pass"
  exit 0
}

proc need_file {path} {
  if {![file readable $path] || [file size $path] == 0} {
    miss "cannot read $path"
    finish
  }
  return $path
}

# Ports of the top module, bus bits one by one, with their directions
proc netlist_ports {path} {
  set ports {}
  set channel [open $path]
  set in_top 0
  while {[gets $channel line] >= 0} {
    if {[regexp "^module $::top\\M" $line]} {
      set in_top 1
      continue
    }
    if {!$in_top} {
      continue
    }
    if {[regexp {^\s*(wire|endmodule|sg13g2_|RM_)} $line]} {
      break
    }
    if {[regexp {^\s*(input|output|inout)\s+\[(\d+):(\d+)\]\s+(\S+);} $line -> direction high low name]} {
      for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
        dict set ports "$name\[$bit\]" $direction
      }
    } elseif {[regexp {^\s*(input|output|inout)\s+(\S+);} $line -> direction name]} {
      dict set ports $name $direction
    }
  }
  close $channel
  if {[dict size $ports] == 0} {
    miss "no ports of module $::top in $path"
    finish
  }
  return $ports
}

set netlist [need_file $handoff/final.v]
set ports [netlist_ports $netlist]

switch $part {
  lef {
    read_lef $tech_lef
    read_lef [need_file $handoff/$top.lef]
    set master [[ord::get_db] findMaster $top]
    if {$master eq "NULL"} {
      miss "no macro $top in $handoff/$top.lef"
      finish
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    puts [format "check_handoff: lef: %s is %.2f by %.2f um, %d pins" $top \
      [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}] \
      [llength [$master getMTerms]]]

    # the die from the final DEF
    set die ""
    set channel [open [need_file $::env(FINAL_DEF)]]
    while {[gets $channel line] >= 0} {
      if {[regexp {^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)} $line -> x0 y0 x1 y1]} {
        set die [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
        break
      }
    }
    close $channel
    if {$die eq ""} {
      miss "no DIEAREA in $::env(FINAL_DEF)"
    } elseif {$die ne [list [$master getWidth] [$master getHeight]]} {
      miss "macro is [$master getWidth] by [$master getHeight] dbu, the die [join $die { by }]"
    }

    # bond pads: one 70 um TopMetal2 square on each signal pin, six on each supply pin
    set bond_pads 0
    foreach mterm [$master getMTerms] {
      set squares 0
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [$box getTechLayer]
          if {$layer ne "NULL" && [$layer getName] eq "TopMetal2" && [$box getDX] == 70 * $dbu && [$box getDY] == 70 * $dbu} {
            incr squares
          }
        }
      }
      set expected [expr {[$mterm getSigType] in {POWER GROUND} ? 6 : 1}]
      if {$squares != $expected} {
        miss "pin [$mterm getName] has $squares bond pads, not $expected"
      }
      incr bond_pads $squares
    }
    puts "check_handoff: lef: $bond_pads bond pads on the pins"

    set signal_pins {}
    foreach mterm [$master getMTerms] {
      set name [$mterm getName]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      lappend signal_pins $name
      set shapes 0
      foreach mpin [$mterm getMPins] {
        incr shapes [llength [$mpin getGeometry]]
      }
      if {$shapes == 0} {
        miss "pin $name has no shape"
      }
      if {![dict exists $ports $name]} {
        miss "pin $name is not a port of the netlist"
      } elseif {[string tolower [$mterm getIoType]] ne [dict get $ports $name]} {
        miss "pin $name is [$mterm getIoType], the netlist's port [dict get $ports $name]"
      }
    }
    foreach name [dict keys $ports] {
      if {$name ni $signal_pins} {
        miss "port $name of the netlist has no pin"
      }
    }
    puts "check_handoff: lef: [llength $signal_pins] signal pins against [dict size $ports] ports"
  }

  netlist {
    lassign [dict get $corners slow] cell_lib io_lib sram_corner
    read_lef $tech_lef
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
    read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
    foreach sram $srams {
      read_lef $kit/sg13g2_sram/lef/$sram.lef
    }
    read_liberty $kit/sg13g2_stdcell/lib/$cell_lib.lib
    read_liberty $kit/sg13g2_io/lib/$io_lib.lib
    foreach sram $srams {
      read_liberty $kit/sg13g2_sram/lib/${sram}_$sram_corner.lib
    }
    read_verilog $netlist
    if {[catch {link_design $top} message]} {
      miss "link_design: $message"
      finish
    }

    # Every instance must have a Liberty cell, except the kit's physical-only fillers and corners.
    set block [ord::get_db_block]
    set instances [llength [$block getInsts]]
    set physical {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[string match *SPACER* [$master getType]] || [string match ENDCAP* [$master getType]]} {
        dict set physical [$master getName] [$master getType]
      }
    }
    set no_liberty {}
    set physical_count 0
    foreach inst [get_cells *] {
      set ref [get_property $inst ref_name]
      if {[get_property $inst liberty_cell] ni {"" NULL}} {
        continue
      }
      if {[dict exists $physical $ref]} {
        incr physical_count
      } else {
        dict incr no_liberty $ref
      }
    }
    dict for {master count} $no_liberty {
      miss "$count instances of $master have no Liberty cell"
    }
    puts "check_handoff: netlist: $physical_count physical-only instances of [join [lsort [dict keys $physical]] {, }]"
    set macros 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] eq "BLOCK"} {
        incr macros
      }
    }
    if {$macros != 12} {
      miss "$macros SRAM macros, 12 expected"
    }
    puts "check_handoff: netlist: $instances instances, $macros SRAMs, [dict size $ports] ports linked"
  }

  model {
    set corner $::env(HANDOFF_CORNER)
    set part "model $corner"
    lassign [dict get $corners $corner] cell_lib io_lib sram_corner signoff_corner
    set model [need_file $handoff/${top}_$corner.lib]
    set flat_table [need_file $::env(SIGNOFF_TIMING)/func/$signoff_corner/sta.tsv]

    # the board's driver of the constraints comes from the kit
    read_liberty $kit/sg13g2_stdcell/lib/$cell_lib.lib
    read_liberty $model
    set cell [get_lib_cells -quiet ${top}_$corner/$top]
    if {$cell eq ""} {
      miss "no cell $top in library ${top}_$corner"
      finish
    }

    # model pins against the netlist's ports
    set model_pins {}
    foreach pin [get_lib_pins ${top}_$corner/$top/*] {
      set name [get_name $pin]
      if {[$pin is_bus]} {
        continue
      }
      lappend model_pins $name
      set direction [sta::liberty_port_direction $pin]
      if {![dict exists $ports $name]} {
        miss "model pin $name is not a port of the netlist"
      } elseif {$direction ne [dict get $ports $name]} {
        miss "model pin $name is $direction, the netlist's port [dict get $ports $name]"
      }
    }
    foreach name [dict keys $ports] {
      if {$name ni $model_pins} {
        miss "port $name has no pin in the model"
      }
    }

    # The model stands on a board of its own, with the hand-off's functional constraints.
    set board [file join [file dirname $model] board_$corner.v]
    set channel [open $board w]
    set names {}
    set declarations {}
    foreach pin [get_lib_pins ${top}_$corner/$top/*] {
      if {[$pin is_bus_bit]} {
        continue
      }
      set name [get_name $pin]
      if {[$pin is_bus]} {
        regexp {^(\S+)\[(\d+):(\d+)\]$} [$pin bus_name] -> name high low
        lappend declarations "  [sta::liberty_port_direction $pin] \[$high:$low\] $name;"
      } else {
        lappend declarations "  [sta::liberty_port_direction $pin] $name;"
      }
      lappend names $name
    }
    puts $channel "module board ([join $names {, }]);"
    puts $channel [join $declarations "\n"]
    set connections {}
    foreach name $names {
      lappend connections ".$name\($name\)"
    }
    puts $channel "  $top u_die ([join $connections {, }]);"
    puts $channel "endmodule"
    close $channel
    read_verilog $board
    link_design board
    file delete $board
    read_sdc [need_file $handoff/func.sdc]
    set_propagated_clock [all_clocks]

    # Flat sign-off: the worst path of every endpoint, by check. Inputs are found as startpoints,
    # outputs as endpoints. Scan data pins are left out: in functional mode the scan-in paths from
    # in_data are bounded by a delay that ignores clock latency, which no arc of the model can carry.
    set flat {}
    set channel [open $flat_table]
    while {[gets $channel line] >= 0} {
      set fields [split $line "\t"]
      if {[lindex $fields 0] ne "slack"} {
        continue
      }
      lassign $fields - limit check - slack endpoint startpoint
      if {[string match */SCD $endpoint]} {
        continue
      }
      set port ""
      if {[dict exists $ports $endpoint]} {
        set port $endpoint
      } elseif {[dict exists $ports $startpoint]} {
        set port $startpoint
      }
      if {$port eq ""} {
        continue
      }
      set key [list $port $limit]
      if {![dict exists $flat $key] || $slack < [dict get $flat $key]} {
        dict set flat $key $slack
      }
    }
    close $channel
    if {[dict size $flat] == 0} {
      miss "no port slacks in $flat_table"
      finish
    }

    # Port groups and their checks. The flat table keeps only the worst path of each endpoint, and
    # for the TAP's shift and state registers that is never tdi or tms at hold, so those two are
    # compared at setup only.
    set groups {
      "input port"  {in_data[*] in_valid}           {max min} in_clk
      "output port" {out_data[*] out_valid out_last} {max min} out_clk
      "in_ready"    {in_ready}                       {max min} in_clk
      "status"      {stat_*}                         {max min} clk
      "TAP"         {tdo}                            {max min} tck
      "TAP"         {tdi tms}                        {max}     tck
    }
    set compared 0
    set worst {}
    puts [format "check_handoff: model %s: %-12s %-14s %-4s %9s %9s %9s" $corner group port check flat model difference]
    foreach {group patterns limits clock} $groups {
      foreach pattern $patterns {
        foreach port [get_ports $pattern] {
          set name [get_full_name $port]
          foreach limit $limits {
            set key [list $name $limit]
            if {![dict exists $flat $key]} {
              miss "$name: no $limit slack in the flat sign-off"
              continue
            }
            if {[dict get $ports $name] eq "input"} {
              set paths [find_timing_paths -from $port -to [get_clocks $clock] -path_delay $limit -group_path_count 1]
            } else {
              set paths [find_timing_paths -to $port -path_delay $limit -group_path_count 1]
            }
            if {[llength $paths] == 0} {
              miss "$name: the model has no $limit path against $clock"
              continue
            }
            set model_slack [get_property [lindex $paths 0] slack]
            set flat_slack [dict get $flat $key]
            set difference [expr {$model_slack - $flat_slack}]
            set verdict ""
            if {$difference > $optimistic_limit} {
              set verdict "  optimistic"
              miss [format "%s %s: model %.3f ns against flat %.3f ns, %.3f ns optimistic" $name $limit \
                $model_slack $flat_slack $difference]
            } elseif {-$difference > $pessimistic_limit} {
              set verdict "  pessimistic"
              miss [format "%s %s: model %.3f ns against flat %.3f ns, %.3f ns pessimistic" $name $limit \
                $model_slack $flat_slack [expr {-$difference}]]
            }
            puts [format "check_handoff: model %s: %-12s %-14s %-4s %9.3f %9.3f %9.3f%s" $corner $group $name \
              $limit $flat_slack $model_slack $difference $verdict]
            incr compared
          }
        }
      }
    }
    puts "check_handoff: model $corner: $compared port slacks compared"
  }

  default {
    miss "unknown part $part"
  }
}

finish
