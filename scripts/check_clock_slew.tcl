# Clock-tree transition against the constraints' clock-path limit, every mode and corner of the final layout

set root [file dirname [file dirname [file normalize [info script]]]]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set build [file normalize [setting BUILD $root/build]]
set odb [setting CLOCK_SLEW_ODB $build/signoff/thrush_sdd/layout/final.odb]
set parasitics [setting CLOCK_SLEW_SPEF_DIR $build/signoff/thrush_sdd/parasitics]
set constraints [setting CLOCK_SLEW_SDC_DIR $root/constraints]
set limit_override [setting CLOCK_SLEW_LIMIT_NS ""]
set corners {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}
set modes {func shift capture mbist}

# insertion delay for the run record
set latency_clocks {clk in_clk out_clk tck}
set latency_corners {slow_1p08V_125C fast_1p32V_m40C}
set latency_modes {func shift}

# pins over the limit listed for each mode and corner
set listed 10

proc say {text} {
  puts "check_clock_slew: $text"
}

# The corner's Liberty as the flow reads it. The kit has no SRAM view at -40 C, so the fast corner
# takes the SRAMs' -55 C view, as the flow does.
proc corner_libs {corner} {
  set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  set io [dict get {slow_1p08V_125C slow_1p08V_3p0V_125C typ_1p20V_25C typ_1p2V_3p3V_25C
    fast_1p32V_m40C fast_1p32V_3p6V_m40C} $corner]
  set sram [dict get {slow_1p08V_125C slow_1p08V_125C typ_1p20V_25C typ_1p20V_25C
    fast_1p32V_m40C fast_1p32V_m55C} $corner]
  return [list \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib \
    $kit/sg13g2_io/lib/sg13g2_io_$io.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_$sram.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_1024x32_c2_bm_bist_$sram.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_$sram.lib]
}

# Parent session: inputs, then one session for each corner, each on one thread
if {![info exists ::env(CLOCK_SLEW_CORNER)]} {
  set missing 0
  set inputs [list $odb]
  foreach corner $corners {
    lappend inputs $parasitics/$corner.spef {*}[corner_libs $corner]
  }
  foreach mode $modes {
    lappend inputs $constraints/$mode.sdc
  }
  foreach file $inputs {
    if {![file readable $file]} {
      say "missing input $file"
      incr missing
    }
  }
  if {$missing} {
    say FAIL
    exit 1
  }
  say "layout $odb"
  say "parasitics $parasitics/CORNER.spef"
  say "constraints $constraints/MODE.sdc"
  if {$limit_override ne ""} {
    say "limit overridden to $limit_override ns by CLOCK_SLEW_LIMIT_NS, in place of each mode's SDC value"
  }

  proc collect {channel} {
    set corner [dict get $::running $channel]
    while {[gets $channel line] >= 0} {
      lappend ::output($corner) $line
    }
    if {[eof $channel]} {
      fconfigure $channel -blocking 1
      set ::status($corner) [expr {[catch {close $channel}] ? "failed" : "passed"}]
      dict unset ::running $channel
      if {[dict size $::running] == 0} {
        set ::finished 1
      }
    }
  }

  set openroad [setting OPENROAD openroad]
  set running {}
  foreach corner $corners {
    set ::env(CLOCK_SLEW_CORNER) $corner
    set channel [open "|[list $openroad -no_init -no_splash -threads 1 -exit [file normalize [info script]]] 2>@1" r]
    fconfigure $channel -blocking 0
    dict set running $channel $corner
    set output($corner) {}
    fileevent $channel readable [list collect $channel]
  }
  unset ::env(CLOCK_SLEW_CORNER)
  vwait ::finished

  set failed 0
  foreach corner $corners {
    set done 0
    foreach line $output($corner) {
      if {[string match "check_clock_slew:*" $line] || [regexp {ERROR|Error} $line]} {
        puts $line
      }
      if {[string match "check_clock_slew: $corner read*" $line]} {
        set done 1
      }
    }
    if {!$done} {
      say "$corner not read, the session ended with:"
      foreach line [lrange $output($corner) end-9 end] {
        puts "  $line"
      }
    }
    if {!$done || $status($corner) ne "passed"} {
      incr failed
    }
  }
  if {$failed} {
    say "FAIL ($failed of [llength $corners] corners failed or were not read)"
    exit 1
  }
  say PASS
  exit 0
}

# Corner session
set corner $::env(CLOCK_SLEW_CORNER)
set libs [corner_libs $corner]
foreach lib $libs {
  read_liberty $lib
}
read_db $odb

# Each mode is set up right after its constraints are read. In this OpenROAD, set_mode does not
# return to a mode once another has been read (nor does read_sdc -mode), so nothing later may rely on it.
set failed 0
foreach mode $modes {
  read_sdc -mode $mode $constraints/$mode.sdc
  set_mode $mode
  if {[sta::cmd_mode_name] ne $mode} {
    say "$mode: the timer did not select the mode after reading $constraints/$mode.sdc"
    exit 1
  }

  # clock-path limits as the timer holds them, by clock
  close [file tempfile file]
  write_sdc -no_timestamp -digits 6 $file
  set stream [open $file]
  set text [read $stream]
  close $stream
  file delete $file
  set limits {}
  foreach line [split $text "\n"] {
    if {![regexp {^set_max_transition\s} $line] || ![regexp {\s-clock_path\s} $line]} {
      continue
    }
    if {![regexp {\s(-?[0-9.]+)\s+\[get_clocks\s+\{?([^\]\}]*)\}?\]} $line -> value clocks]} {
      say "$mode: cannot read the limit in: $line"
      incr failed
      continue
    }
    foreach clock $clocks {
      if {![dict exists $limits $clock] || $value < [dict get $limits $clock]} {
        dict set limits $clock $value
      }
    }
  }
  if {$limit_override ne ""} {
    set limits {}
    foreach clock [all_clocks] {
      dict set limits [get_name $clock] $limit_override
    }
  }

  foreach clock [all_clocks] {
    set name [get_name $clock]
    if {![dict exists $limits $name]} {
      say "$mode: no set_max_transition -clock_path for clock $name in $constraints/$mode.sdc"
      incr failed
    }
    set_propagated_clock $clock
    dict set rise_time $mode $name [$clock time rise]
    dict set sources $mode $name [$clock sources]
  }
  set mode_limits($mode) $limits
}
read_spef -name $corner $parasitics/$corner.spef
foreach mode $modes {
  define_scene $mode -mode $mode -liberty $libs -spef $corner
}

sta::find_timing_cmd 1

proc all {iterator} {
  set found {}
  while {[$iterator has_next]} {
    lappend found [$iterator next]
  }
  $iterator finish
  return $found
}

proc on_pad {pin} {
  return [expr {![$pin is_top_level_port] && [[[sta::sta_to_db_inst [$pin instance]] getMaster] isPad]}]
}

# A pad pin on a net with a port faces the board.
proc board_side {pin} {
  if {[$pin is_top_level_port]} {
    return 1
  }
  if {![on_pad $pin]} {
    return 0
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  return [expr {$net ne "NULL" && [llength [$net getBTerms]] > 0}]
}

proc cell_name {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set cell [[$pin instance] liberty_cell]
  if {$cell eq "NULL"} {
    return [[[sta::sta_to_db_inst [$pin instance]] getMaster] getName]
  }
  return [get_name $cell]
}

# Clock network: forward from every clock's source pins over nets and through cell arcs that
# carry the clock on (combinational), stopping at clock pins, whose arcs go to data or are checks.
set check_roles {setup hold recovery removal width period skew nochange "Reg Clk to Q" "Latch En to Q"}
set queue {}
set reached {}
dict for {mode clocks} $sources {
  dict for {clock pins} $clocks {
    foreach pin $pins {
      if {![dict exists $reached $pin]} {
        dict set reached $pin 1
        lappend queue $pin
      }
    }
  }
}
set role {}
for {set index 0} {$index < [llength $queue]} {incr index} {
  set pin [lindex $queue $index]
  set onward 0
  set clocking 0
  foreach vertex [$pin vertices] {
    foreach edge [all [$vertex out_edge_iterator]] {
      set kind [$edge role]
      if {$kind in {wire combinational "tristate enable" "tristate disable"}} {
        if {$kind ne "wire"} {
          set onward 1
        }
        set next [$edge to_pin]
        if {![dict exists $reached $next]} {
          dict set reached $next 1
          lappend queue $next
        }
      } elseif {$kind in $check_roles} {
        set clocking 1
      }
    }
  }
  set direction [sta::pin_direction $pin]
  if {[board_side $pin]} {
    dict set role $pin board
  } elseif {[on_pad $pin]} {
    dict set role $pin pad
  } elseif {$clocking && !$onward} {
    dict set role $pin register
  } elseif {$clocking} {
    dict set role $pin gate
  } elseif {$onward || $direction eq "output"} {
    set cell [[$pin instance] liberty_cell]
    if {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])} {
      dict set role $pin buffer
    } else {
      dict set role $pin logic
    }
  } else {
    dict set role $pin other
  }
}

# A clock gate's output is the gate's too.
dict for {pin kind} $role {
  if {$kind ne "logic"} {
    continue
  }
  foreach other [all [[$pin instance] pin_iterator]] {
    if {[dict exists $role $other] && [dict get $role $other] eq "gate"} {
      dict set role $pin gate
    }
  }
}

proc slew {vertex scene} {
  set worst 0.0
  foreach edge {rise fall} {
    set value [string trim [$vertex slew_scenes_string $edge $scene max 0 6]]
    if {![string is double -strict $value]} {
      error "slew at [sta::vertex_path_name $vertex]: '$value'"
    }
    set worst [expr {max($worst, $value)}]
  }
  return $worst
}

# Clocks at a pin in a scene, with the late arrival of each clock's rising edge
proc arrivals {pin scene} {
  set found {}
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      foreach path [all [$vertex path_iterator $edge max]] {
        if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> tag_scene clock mark kind]} {
          continue
        }
        if {$tag_scene ne $scene} {
          continue
        }
        if {$kind eq "ideal"} {
          dict set ::ideal $scene $clock 1
        }
        if {![dict exists $found $clock]} {
          dict set found $clock {}
        }
        if {$mark eq "^"} {
          set time [expr {([$path arrival] - [dict get $::rise_time $scene $clock]) * 1e9}]
          set earlier [dict get $found $clock]
          dict set found $clock [expr {$earlier eq "" ? $time : max($time, $earlier)}]
        }
      }
    }
  }
  return $found
}

# Slew at every pin of the trees, mode by mode
set ideal {}
set roles {pad buffer gate logic register}
foreach mode $modes {
  set scene [sta::find_scenes $mode]
  set limits $mode_limits($mode)
  set read 0
  set unclocked 0
  set unlimited 0
  set over {}
  set worst 0.0
  set worst_pin ""
  foreach kind [concat $roles board other] {
    set count($kind) 0
    set role_worst($kind) 0.0
    set role_pin($kind) ""
  }
  set sinks {}
  dict for {pin kind} $role {
    set clocks [arrivals $pin $mode]
    if {[dict size $clocks] == 0} {
      if {$kind in $roles} {
        incr unclocked
      }
      continue
    }
    set value 0.0
    foreach vertex [$pin vertices] {
      set value [expr {max($value, [slew $vertex $scene])}]
    }
    incr count($kind)
    if {$value > $role_worst($kind)} {
      set role_worst($kind) $value
      set role_pin($kind) $pin
    }
    if {$kind ni $roles} {
      continue
    }
    incr read
    set limit ""
    foreach clock [dict keys $clocks] {
      if {[dict exists $limits $clock]} {
        set bound [dict get $limits $clock]
        set limit [expr {$limit eq "" ? $bound : min($limit, $bound)}]
      }
    }
    if {$value > $worst} {
      set worst $value
      set worst_pin $pin
    }
    if {$limit eq ""} {
      incr unlimited
    } elseif {$value > $limit} {
      lappend over [list $value $limit $pin]
    }
    if {$kind eq "register"} {
      dict for {clock time} $clocks {
        if {$time ne ""} {
          dict lappend sinks $clock $time
        }
      }
    }
  }
  if {[dict exists $ideal $mode]} {
    say "$mode $corner: clocks not propagated: [dict keys [dict get $ideal $mode]]"
    incr failed
  }
  if {$read == 0} {
    say "$mode $corner: no clock-tree pin read"
    incr failed
    continue
  }
  set limit_text [join [lmap {clock value} $limits { format "%s %.3f ns" $clock $value }] ", "]
  if {$limit_text eq ""} {
    set limit_text "no limit"
  }
  say [format "%s %s: %d pins read, worst %.3f ns at %s (%s, %s), %d over the limit (%s)" $mode $corner $read $worst \
    [get_full_name $worst_pin] [cell_name $worst_pin] [dict get $role $worst_pin] [llength $over] $limit_text]
  say [format "%s %s: worst by kind: %s" $mode $corner [join [lmap kind $roles {
    if {$count($kind) == 0} { format "%s none" $kind } else {
      format "%s %.3f (%d pins, %s)" $kind $role_worst($kind) $count($kind) [get_full_name $role_pin($kind)] }
  }] ", "]]
  if {$unlimited} {
    say "$mode $corner: $unlimited pins have no clock-path limit"
    incr failed
  }
  if {$unclocked} {
    say "$mode $corner: $unclocked tree pins carry no clock in this mode"
  }
  foreach kind {board other} {
    if {$count($kind)} {
      say [format "%s %s: not judged: %d %s pins, worst %.3f ns at %s" $mode $corner $count($kind) \
        [dict get {board "board-side pad" other "non-clock load"} $kind] $role_worst($kind) [get_full_name $role_pin($kind)]]
    }
  }
  foreach item [lrange [lsort -real -decreasing -index 0 $over] 0 [expr {$listed - 1}]] {
    lassign $item value limit pin
    say [format "%s %s: over %.3f ns: %.3f ns at %s (%s, %s)" $mode $corner $limit $value [get_full_name $pin] \
      [cell_name $pin] [dict get $role $pin]]
  }
  if {[llength $over] > $listed} {
    say "$mode $corner: ... and [expr {[llength $over] - $listed}] more over the limit"
  }
  incr failed [llength $over]

  # insertion delay and skew, for the run record
  if {$mode ni $latency_modes || $corner ni $latency_corners} {
    continue
  }
  foreach clock $latency_clocks {
    if {![dict exists $sources $mode $clock]} {
      say "$mode $corner latency $clock: no such clock in this mode"
      continue
    }
    if {[dict exists $sinks $clock]} {
      set times [dict get $sinks $clock]
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      say [format "%s %s latency %s: %d clock pins, min %.3f mean %.3f max %.3f ns, skew %.3f ns" $mode $corner $clock \
        [llength $times] $low $mean $high [expr {$high - $low}]]
      continue
    }
    foreach pin [dict get $sources $mode $clock] {
      dict for {master time} [arrivals $pin $mode] {
        if {$time ne ""} {
          say [format "%s %s latency %s: no clock pins; %s arrives at its pin %s at %.3f ns" $mode $corner $clock $master \
            [get_full_name $pin] $time]
        }
      }
    }
  }
}

say [format "%s read: %d misses" $corner $failed]
exit [expr {$failed ? 1 : 0}]
