# picture of a layout from its DEF, for the README: LAYOUT_DEF in, LAYOUT_PNG out
source flow/libraries.tcl
read_physical_views
read_def $::env(LAYOUT_DEF)

# cells and macros, without the grid
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
save_image -resolution 0.3 $::env(LAYOUT_PNG)
