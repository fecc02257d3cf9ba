# LAYOUT PICTURE
# Run as: openroad -no_init -exit flow/layout_picture.tcl, with PICTURE_DB and PICTURE_PNG set
read_db $::env(PICTURE_DB)
gui::show "source [file dirname [info script]]/layout_picture_draw.tcl" false
