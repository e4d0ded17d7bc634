# LAYOUT PICTURE
# Cells are culled below a few pixels, so the picture is drawn wide and
# shrunk afterwards.
read_db $::env(PRX_IMAGE_DB)
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Blockages/*" visible true
gui::set_display_controls "Layers/*" visible false
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
save_image -area $area -width 1200 $::env(PRX_IMAGE)
