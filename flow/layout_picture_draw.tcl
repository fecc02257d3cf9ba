gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::fit
save_image -resolution 4.0 $::env(PICTURE_PNG)
