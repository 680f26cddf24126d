# Scan flops: every flop of the clk and in_clk trees becomes its scan twin

set block [ord::get_db_block]

set scan_en_net [pad_net scan_en p2c]
set swapped 0
set kept 0
set flop_roots {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set twin [scan_twin $master]
  if {$twin eq ""} {
    continue
  }
  set root [lindex [clock_root [[$inst findITerm CLK] getNet]] 0]
  dict incr flop_roots $root
  # The TAP's registers set the test mode and stay out of the chains.
  if {$root ni {clk in_clk}} {
    incr kept
    continue
  }
  set name [$inst getName]
  set location [$inst getLocation]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [[ord::get_db] findMaster $twin] $name]
  foreach {pin net} $connections {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SCE] connect $scan_en_net
  incr swapped
}
puts "scan: flops by clock root: $flop_roots"
puts "scan: $swapped flops swapped for scan flops, $kept left plain"
