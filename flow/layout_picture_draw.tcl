gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Layers/Metal1" visible false
gui::set_display_controls "Instances/Physical/*" visible false
if {[info exists ::env(PICTURE_HIGHLIGHT)]} {
  foreach pattern $::env(PICTURE_HIGHLIGHT) {
    select -type Inst -name $pattern -highlight 0
  }
}
gui::fit
save_image -resolution 2.0 $::env(PICTURE_PNG)
