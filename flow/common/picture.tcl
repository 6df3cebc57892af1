# ------------------------------------------------------------------
# picture.tcl
# Layout picture of one DEF
# ------------------------------------------------------------------

# Run in openroad with QT_QPA_PLATFORM=offscreen; PICTURE_LEFS lists the
# technology, cell and macro LEFs, PICTURE_DEF the layout.
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/*" visible true
if { [info exists ::env(PICTURE_ROUTING)] } {
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
}
save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_FILE)
