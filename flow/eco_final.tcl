# Metal-only change, last step: the spliced layout with every pin in place, its checks and views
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
read_def $eco_dir/4_spliced.def
set block [ord::get_db_block]

# No cell was placed or moved.
check_placement

# the router's checker around every net that was routed, with a margin of two rows
set margin [expr {round(2 * $::row_height * [$block getDbUnitsPerMicron])}]
set markers 0
set channel [open $eco_dir/2_plan.txt]
foreach line [split [read $channel] "\n"] {
  if {[lindex $line 0] ne "route"} {
    continue
  }
  set net [$block findNet [lindex $line 1]]
  set box [[$net getWire] getBBox]
  set report $eco_dir/5_drc_[regsub -all {[^A-Za-z0-9_]} [$net getName] _].rpt
  drt::check_drc -output_file $report -box [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  set report_channel [open $report]
  set found [regexp -all -line {^\s*violation type:} [read $report_channel]]
  close $report_channel
  puts "eco: [$net getName] routed, $found markers within [expr {2 * $::row_height}] um of it"
  incr markers $found
}
close $channel
set antennas [check_antennas -report_file $eco_dir/5_antenna.rpt]
puts "eco: $markers markers around the new connections, $antennas nets over the antenna ratio"
if {$markers > 0 || $antennas > 0} {
  fail "the change leaves $markers markers and $antennas antenna violations"
}

write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog -remove_cells $::bond_pad $eco_dir/final.v
