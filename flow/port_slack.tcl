# Output port paths at one corner, with only that corner loaded
#
# With several corners in one session the forwarded out_clk takes its latency from a mix of
# them, and hold repairs in earlier stages, each on the clock tree as it stood then, leave more
# delay on these paths than the finished layout needs. Here each port's worst path is written out
# with its cells' delays, setup at the slow corner and hold at the fast one, for
# scripts/port_hold_trade.py.
source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] procs.tcl]

set corner $::env(PORT_CORNER)
set delay [dict get {slow max fast min} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set io_corner [dict get {slow slow_1p08V_3p0V_125C fast fast_1p32V_3p6V_m40C} $corner]

read_lef $::tech_lef
foreach lef $::cell_lefs {
  read_lef $lef
}
read_liberty $::kit_root/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $::kit_root/sg13g2_io/lib/sg13g2_io_$io_corner.lib
foreach sram {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist} {
  read_liberty $::kit_root/sg13g2_sram/lib/${sram}_$sram_corner.lib
}

read_db $::env(PORT_DB)
read_spef $::env(PORT_SPEF)
set ::clock_tree_built 1
read_sdc [file join [file dirname $::env(SDC)] func.sdc]
set_propagated_clock [all_clocks]

# A cell that drives a dont_touch cell cannot come off, since its load keeps its input net.
proc drives_kept {inst} {
  set block [ord::get_db_block]
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
      set load_inst [$block findInst [get_full_name [get_property $load instance]]]
      if {$load_inst ne "NULL" && [$load_inst isDoNotTouch]} {
        return 1
      }
    }
  }
  return 0
}

# one line a port: corner, port, slack, then each cell of the data path as name:master:delay, with
# the master given as kept for a cell that cannot come off
set out [open $::env(PORT_OUT) w]
foreach port [get_ports {out_data[*] out_valid out_last}] {
  set path [lindex [find_timing_paths -to $port -path_delay $delay] 0]
  set cells {}
  set points [get_property $path points]
  set previous [get_property [lindex $points 0] arrival]
  foreach point $points {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
      set previous [get_property $point arrival]
      continue
    }
    set inst [get_property $pin instance]
    set arrival [get_property $point arrival]
    set master [get_property $inst ref_name]
    if {[drives_kept $inst]} {
      set master kept
    }
    lappend cells [format "%s:%s:%.4f" [get_full_name $inst] $master [expr {$arrival - $previous}]]
    set previous $arrival
  }
  puts $out [join [concat [list $corner [get_full_name $port] [format %.4f [get_property $path slack]]] $cells] "\t"]
}
close $out
puts "port_slack: $corner paths of [llength [get_ports {out_data[*] out_valid out_last}]] ports written"
