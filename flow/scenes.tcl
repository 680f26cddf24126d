# Libraries at three corners and the constraints of every mode, for the stages after placement
source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] procs.tcl]

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

proc corner_libs {corner} {
  set sram $::kit_root/sg13g2_sram/lib
  set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
  return [list \
    $::kit_root/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner].lib \
    $::kit_root/sg13g2_io/lib/sg13g2_io_[dict get {slow slow_1p08V_3p0V_125C typ typ_1p2V_3p3V_25C fast fast_1p32V_3p6V_m40C} $corner].lib \
    $sram/RM_IHPSG13_1P_1024x64_c2_bm_bist_$sram_corner.lib \
    $sram/RM_IHPSG13_1P_1024x32_c2_bm_bist_$sram_corner.lib \
    $sram/RM_IHPSG13_2P_1024x32_c2_bm_bist_$sram_corner.lib]
}

set ::modes {func shift capture mbist}

read_lef $::tech_lef
foreach lef $::cell_lefs {
  read_lef $lef
}
foreach corner {slow typ fast} {
  foreach lib [corner_libs $corner] {
    read_liberty $lib
  }
}

# One scene for each mode at the slow and the fast corner; the typical corner is only read for clock slew.
proc load_scenes {db} {
  read_db $db
  set constraints [file dirname $::env(SDC)]
  foreach mode $::modes {
    read_sdc -mode $mode [file join $constraints $mode.sdc]
  }
  foreach mode $::modes {
    foreach corner {slow fast} {
      define_scene ${mode}_$corner -mode $mode -liberty [corner_libs $corner]
    }
  }
  source $::platform_dir/setRC.tcl
  kit_cut_resistances
  set_dont_use $::dont_use
}

# The platform's RC script writes its via estimates into the technology's cut layers, which leaves
# about 0.002 ohm a cut for extraction. The kit's values go back in after it.
proc kit_cut_resistances {} {
  foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
}

# Clocks follow the tree once it stands. Port budgets count from the tree too, so the constraints are
# read again after it is built.
proc propagate_clocks {} {
  set ::clock_tree_built 1
  set constraints [file dirname $::env(SDC)]
  foreach mode $::modes {
    read_sdc -mode $mode [file join $constraints $mode.sdc]
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  set_mode func
}

# Slack of each path group of a scene, as a list of group and slack
proc scene_slacks {scene delay} {
  sta::redirect_string_begin
  report_checks -scenes $scene -path_delay $delay -format slack_only
  set report [sta::redirect_string_end]
  set slacks {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+(-?[0-9.]+)$} $line -> group slack]} {
      lappend slacks $group $slack
    }
  }
  return $slacks
}

proc report_scenes {stage} {
  foreach mode $::modes {
    foreach corner {slow fast} {
      set scene ${mode}_$corner
      puts "$stage: $scene setup [scene_slacks $scene max]"
      puts "$stage: $scene hold [scene_slacks $scene min]"
    }
  }
  puts -nonewline "$stage: all scenes "
  report_tns
  puts -nonewline "$stage: all scenes "
  report_tns -min
}

# Hold cells, by the names that repair gives them, and their share of the cell area
proc report_hold_cells {stage} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  set hold_area 0.0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [$master getType] eq "CORE_SPACER"} {
      continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
      incr count
      set hold_area [expr {$hold_area + $area}]
    }
  }
  puts [format "%s: %d hold cells, %.0f um2 of %.0f um2 cell area (%.2f%%)" $stage $count $hold_area $cell_area \
    [expr {100.0 * $hold_area / $cell_area}]]
}

# Metal1 carries the rails and the pins only; signals and clocks stay on Metal2 to Metal5.
# Capacity is taken off each layer for what pin access and vias will need. Vertical wires can cross
# the SRAM rows only in the 60 um channels between them (the macros block Metal1 to Metal4), so the
# vertical layers Metal2 and Metal4 keep most of their tracks there.
proc routing_layers {} {
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  set_global_routing_layer_adjustment Metal2 0.25
  set_global_routing_layer_adjustment Metal3 0.25
  set_global_routing_layer_adjustment Metal4-Metal5 0.05
}

# Parasitics from the router's extraction, for the timer. Each of the 44 signal ports lies on its pad's
# bond pin with no wire of its own, which the router's own extraction counts as an open net:
# EXTRACT_ARGS tells it to keep its result.
proc extract_routed {spef} {
  set options {}
  if {[info exists ::env(EXTRACT_ARGS)]} {
    set options $::env(EXTRACT_ARGS)
  }
  set lifted [lift_bond_pads]
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules {*}$options
  write_spef $spef
  restore_bond_pads $lifted
  read_corner_spefs $spef
}

# Sign-off times the slow corner with 12% more wire capacitance than the nominal extraction and
# the fast corner with 12% less (its parasitics' C_UNIT of 1.12 and 0.88 pF). Copies of the
# nominal file with those units go to the scenes of each corner.
proc read_corner_spefs {spef} {
  set channel [open $spef]
  set text [read $channel]
  close $channel
  foreach {corner unit} {slow 1.12 fast 0.88} {
    set scaled [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $unit PF"]
    if {$scaled eq $text} {
      fail "extraction: $spef has no C_UNIT of 1 PF to scale"
    }
    set copy [file rootname $spef]_$corner.spef
    set channel [open $copy w]
    puts -nonewline $channel $scaled
    close $channel
    foreach mode $::modes {
      read_spef -corner ${mode}_$corner $copy
    }
  }
}

proc router_markers {report} {
  set count 0
  if {[file exists $report]} {
    set channel [open $report]
    foreach line [split [read $channel] "\n"] {
      if {[string match "violation type:*" [string trim $line]]} {
        incr count
      }
    }
    close $channel
  }
  return $count
}

# Instance names with their masters, filler cells aside, to tell whether a repair changed anything
proc netlist_signature {} {
  set entries {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_fill_* $master]} {
      lappend entries "[$inst getName] $master"
    }
  }
  return [lsort $entries]
}

# Diodes where the routed wires break the antenna ratio, then the router on what changed.
# Returns 1 when it repaired.
proc repair_routed_antennas {drc_report} {
  if {[check_antennas] == 0} {
    return 0
  }
  repair_antennas sg13g2_antennanp -ratio_margin 30
  detailed_placement
  global_connect
  detailed_route -output_drc $drc_report -bottom_routing_layer Metal2 -top_routing_layer Metal5
  return 1
}

# Clock-tree buffers come in these sizes; the tree builder sometimes drives a long branch with a
# small one, whose output then exceeds the clock-path transition limit of the constraints.
set ::clock_buffer_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# A net of a clock tree inside the chip; the port nets run on the board side of the pads.
proc tree_net {net} {
  expr {[$net getSigType] eq "CLOCK" && [llength [$net getBTerms]] == 0}
}

# Worst slew on a net's pins in the current scene
proc net_slew {net} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects [get_nets [string map {[ \\[ ] \\]} [$net getName]]]] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

# Upsizes the buffer that drives each clock net whose slew, in the given scene, is over the aim,
# a step at a time. Returns the buffers resized; prints those it could not bring under the aim.
# Placement-stage callers refresh the estimated parasitics after each round; routed ones keep the SPEF.
proc size_clock_drivers {scene aim stage {refresh {estimate_parasitics -placement}}} {
  set_scene $scene
  set resized {}
  set stuck {}
  for {set round 0} {$round < 4} {incr round} {
    set changed 0
    set stuck {}
    foreach net [[ord::get_db_block] getNets] {
      if {![tree_net $net]} {
        continue
      }
      set slew [net_slew $net]
      if {$slew <= $aim} {
        continue
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        continue
      }
      set size [lsearch $::clock_buffer_sizes [[$driver getMaster] getName]]
      if {$size < 0 || $size == [llength $::clock_buffer_sizes] - 1 || [$driver isDoNotTouch]} {
        lappend stuck [format "%s: clock net %s at %.3f ns, driver %s not resized" $stage [$net getName] $slew [[$driver getMaster] getName]]
        continue
      }
      $driver swapMaster [[ord::get_db] findMaster [lindex $::clock_buffer_sizes [expr {$size + 1}]]]
      lappend resized [$driver getName]
      set changed 1
    }
    if {!$changed} {
      break
    }
    eval $refresh
  }
  # the nets of the last round that stay over the aim with a driver that cannot grow
  foreach line $stuck {
    puts $line
  }
  set resized [lsort -unique $resized]
  puts [format "%s: %d clock buffers upsized for a clock-path slew of %.3f ns in %s" $stage [llength $resized] $aim $scene]
  return $resized
}

# Downsizes, a step at a time, the buffer that drives each clock net whose slew in the given scene
# stays below a share of the aim, and upsizes again where the smaller cell overshoots it. The tree
# builder sizes each level for its longest branch, so most leaves come out a size larger than their
# loads need, and each size step of a leaf buffer charges its input and output on every edge.
proc trim_clock_drivers {scene aim share stage} {
  set_scene $scene
  set trimmed 0
  for {set round 0} {$round < 2} {incr round} {
    set changed 0
    foreach net [[ord::get_db_block] getNets] {
      if {![tree_net $net] || [net_slew $net] > $share * $aim} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set driver [$iterm getInst]
        set size [lsearch $::clock_buffer_sizes [[$driver getMaster] getName]]
        if {$size > 0 && ![$driver isDoNotTouch]} {
          $driver swapMaster [[ord::get_db] findMaster [lindex $::clock_buffer_sizes [expr {$size - 1}]]]
          incr changed
        }
      }
    }
    if {!$changed} {
      break
    }
    incr trimmed $changed
    estimate_parasitics -placement
    size_clock_drivers $scene $aim $stage
  }
  puts [format "%s: %d clock buffer steps down where the slew stayed under %.0f%% of %.3f ns in %s" $stage $trimmed \
    [expr {100.0 * $share}] $aim $scene]
}

# Clock gates: the registers below each, its output's slew and load, and the worst setup slack of the
# enables at the gates' own clock pins, in every scene at the slow corner
proc report_clock_gates {stage} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  if {![llength $gates]} {
    puts "$stage: no clock gates"
    return
  }
  set_scene func_slow
  set worst_slew 0.0
  set worst_name ""
  set largest 0
  set direct 0
  foreach inst $gates {
    set name [string map {[ \\[ ] \\]} [$inst getName]]
    set slew [get_property [get_pins $name/GCLK] slew_max]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_name [$inst getName]
    }
    set largest [expr {max($largest, [llength [gated_clock_pins [[$inst findITerm GCLK] getNet]]])}]
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr direct
      }
    }
  }
  puts [format "%s: %d clock gates, up to %d registers below one, %d register clock pins on a gate's own output, worst gate output slew %.3f ns (%s)" \
    $stage [llength $gates] $largest $direct $worst_slew $worst_name]
  foreach mode $::modes {
    set worst 1e9
    foreach inst $gates {
      set name [string map {[ \\[ ] \\]} [$inst getName]]
      set path [find_timing_paths -to [get_pins $name/GATE] -scenes ${mode}_slow -path_delay max]
      if {[llength $path]} {
        set worst [expr {min($worst, [get_property [lindex $path 0] slack])}]
      }
    }
    puts [format "%s: %s_slow worst enable setup slack at a gate's clock pin %.3f ns" $stage $mode $worst]
  }
}
