# -----------------------------------------------------------------------------
# picture.tcl : placement picture of a partition
# -----------------------------------------------------------------------------

read_db $::env(BUILD)/3_place.odb

gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Shape Types/Pins" visible true
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true

save_image -width 900 $::env(BUILD)/reports/3_place.png
