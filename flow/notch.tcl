# Notch at the southeast corner of the core: no rows, cells or wires

set block [ord::get_db_block]
set notch_box [list [um $::notch_x] [um $::core_origin] [um [expr {$::core_origin + $::core_side}]] [um $::notch_y]]
lassign $notch_box notch_x1 notch_y1 notch_x2 notch_y2

# rows cut at the notch's west edge
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $notch_y2 || [$box xMax] <= $notch_x1} {
    continue
  }
  set site [$row getSite]
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set sites [expr {($notch_x1 - [lindex $origin 0]) / $spacing}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL $sites $spacing
}

odb::dbBlockage_create $block {*}$notch_box

# Routing blockages on every layer, the top metals too, so that no signal wire or strap enters.
# The rails on the notch's edges are half inside it, so the blockages stand back by a micron.
set inset [um 1.0]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [expr {$notch_x1 + $inset}] $notch_y1 $notch_x2 [expr {$notch_y2 - $inset}]
}
