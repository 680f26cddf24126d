# Global routing of the placed design, for its congestion
source [file join [file dirname [info script]] setup.tcl]

read_db $::build/pnr/2_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The track pitches on the cells' grid set the capacity, so a floorplan with other tracks stops here.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$grid eq "NULL"} {
    fail "groute: no tracks on $layer"
  }
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set pitch_x [expr {([lindex $xs 1] - [lindex $xs 0]) / double($dbu)}]
  set pitch_y [expr {([lindex $ys 1] - [lindex $ys 0]) / double($dbu)}]
  if {abs($pitch_x - $::track_pitch_x) > 1e-6 || abs($pitch_y - $::track_pitch_y) > 1e-6} {
    fail "groute: $layer tracks at $pitch_x x $pitch_y um, not $::track_pitch_x x $::track_pitch_y um"
  }
}

set_routing_layers -signal $::groute_layers -clock $::clock_layers
foreach {layer adjustment} $::groute_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The router keeps its overflow, so that the report shows where it lies.
set report $::build/pnr/groute_congestion.rpt
global_route -congestion_report_file $report -allow_congestion -verbose
write_guides $::build/pnr/groute.guide

# overflow by direction, and the 150 um tiles that hold most of it
set tile 150.0
set totals [dict create Horizontal 0 Vertical 0]
set tiles [dict create]
set file [open $report]
set direction ""
set tracks ""
while {[gets $file line] >= 0} {
  if {[regexp {^violation type: (\w+) congestion} $line -> direction]} {
    set tracks ""
  } elseif {[regexp {congestion:(\d+)} $line -> tracks]} {
  } elseif {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x1 y1 x2 y2]} {
    if {$direction ni {Horizontal Vertical} || $tracks eq ""} {
      close $file
      fail "groute: $report has a box without a direction or a count"
    }
    dict incr totals $direction $tracks
    set key [format "%.0f %.0f" [expr {floor(($x1 + $x2) / 2.0 / $tile) * $tile}] [expr {floor(($y1 + $y2) / 2.0 / $tile) * $tile}]]
    dict incr tiles $key $tracks
  } elseif {[string trim $line] ne "" && ![regexp {^\s+srcs:} $line]} {
    close $file
    fail "groute: line of $report not understood: $line"
  }
}
close $file

set overflow [expr {[dict get $totals Horizontal] + [dict get $totals Vertical]}]
puts "groute: overflow $overflow tracks, [dict get $totals Horizontal] horizontal and [dict get $totals Vertical] vertical, on $::groute_layers"
set ranked [lsort -stride 2 -index 1 -integer -decreasing $tiles]
foreach {key tracks} [lrange $ranked 0 19] {
  lassign $key x y
  puts [format "groute: tile %4.0f..%4.0f x %4.0f..%4.0f um  overflow %5d" $x [expr {$x + $tile}] $y [expr {$y + $tile}] $tracks]
}
if {$overflow > 0} {
  fail "groute: $overflow tracks of overflow, listed in $report"
}
