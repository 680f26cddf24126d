# Macros: stacked from the data flow, every pin edge facing a logic channel

set block [ord::get_db_block]

proc find_macro {unit} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" && [string match "*.${unit}.*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macros: [llength $found] macros match $unit"
  }
  return [lindex $found 0]
}

proc macro_width {inst} {
  return [expr {[[$inst getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc macro_height {inst} {
  return [expr {[[$inst getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap_up {value pitch} {
  return [expr {ceil($value / $pitch - 1e-9) * $pitch}]
}

proc snap_down {value pitch} {
  return [expr {floor($value / $pitch + 1e-9) * $pitch}]
}

# x and y count from the core origin; positions land on the site and row grid
proc place_macro_at {inst x y orient} {
  set x [snap_up $x $::site_width]
  set y [snap_down $y $::row_height]
  $inst setOrient $orient
  $inst setLocation [um [expr {$::core_origin + $x}]] [um [expr {$::core_origin + $y}]]
  $inst setPlacementStatus FIRM
  puts [format "macros: %-32s %s at %.2f %.2f" [$inst getName] $orient $x $y]
  return [list $x $y]
}

set banks {}
foreach unit {u_bank0 u_bank1 u_bank2 u_bank3 u_bank4 u_bank5} {
  lappend banks [find_macro $unit]
}
set scratch [find_macro u_scratch]
set index [find_macro u_index]
set rctx [list [find_macro u_rctx0] [find_macro u_rctx1]]
set ictx [list [find_macro u_ictx0] [find_macro u_ictx1]]

set bank_height [macro_height [lindex $banks 0]]
set bank_width [macro_width [lindex $banks 0]]
set ctx_height [macro_height [lindex $rctx 0]]
set ctx_width [macro_width [lindex $rctx 0]]

# Vertical stack from the top: banks R0, store channel, banks MX, gap, scratch and index R0,
# reference channel, region contexts R0, decode channel, integer contexts MX, bottom channel.
# What the macros leave of the side is shared out between the four channels.
set free [expr {$::core_side - $::macro_edge - 3 * $bank_height - 2 * $ctx_height - $::macro_channel_min}]
set bottom_channel [expr {0.12 * $free}]
set decode_channel [expr {0.30 * $free}]
set store_channel [expr {0.30 * $free}]
set reference_channel [expr {$free - $bottom_channel - $decode_channel - $store_channel}]
foreach channel {bottom_channel decode_channel store_channel reference_channel} {
  if {[set $channel] < $::macro_channel_min} {
    error "macros: $channel of [format %.1f [set $channel]] um is below $::macro_channel_min um"
  }
  puts [format "macros: %s %.1f um" $channel [set $channel]]
}

# banks 0 to 2 along the top, pins down; banks 3 to 5 mirrored below them, pins up
set top_y [expr {$::core_side - $::macro_edge - $bank_height}]
set lower_y [expr {$top_y - $store_channel - $bank_height}]
set x $::macro_edge
set bank_x {}
for {set i 0} {$i < 3} {incr i} {
  set placed [place_macro_at [lindex $banks $i] $x $top_y R0]
  lappend bank_x [lindex $placed 0]
  place_macro_at [lindex $banks [expr {$i + 3}]] [lindex $placed 0] $lower_y MX
  set x [expr {[lindex $placed 0] + $bank_width + $::macro_channel_min}]
}

# scratch under bank 3 and the index under bank 4, so that their gap continues the spine
set scratch_y [expr {$lower_y - $::macro_channel_min - [macro_height $scratch]}]
place_macro_at $scratch [lindex $bank_x 0] $scratch_y R0
place_macro_at $index [lindex $bank_x 1] $scratch_y R0

# context memories east of the input column, facing the decode channel from both sides
set ictx_y $bottom_channel
set rctx_y [expr {$ictx_y + $ctx_height + $decode_channel}]
set x $::input_column
for {set i 0} {$i < 2} {incr i} {
  set placed [place_macro_at [lindex $ictx $i] $x $ictx_y MX]
  place_macro_at [lindex $rctx $i] [lindex $placed 0] $rctx_y R0
  set x [expr {[lindex $placed 0] + $ctx_width + $::macro_channel_min}]
}

# rows end a halo short of each macro, so that no rail runs under one
cut_rows -halo_width_x $::macro_halo -halo_width_y $::macro_halo
