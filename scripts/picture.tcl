# Picture of a layout from its DEF
source [file join [file dirname [info script]] .. flow config.tcl]

read_lef $::tech_lef
foreach lef $::cell_lefs {
  read_lef $lef
}
read_def $::env(DEF)

gui::set_display_controls "Layers/*" visible false
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
  gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
save_image -resolution [expr {4.0}] $::env(PNG)
