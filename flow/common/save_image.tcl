# Layout picture
read_db $::env(IMAGE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

# Hide the TopMetal1 straps, which cover the cells
gui::set_display_controls "Layers/TopMetal1" visible false
save_image -area $area -width 600 $::env(IMAGE_PNG)
exit
