# =============================================================================
# picture.tcl  Layout picture of a routed level
# =============================================================================
# Run by openroad with QT_QPA_PLATFORM=offscreen, from a DEF.

set level    $::env(LEVEL)
set platform $::env(PLATFORM_DIR)
source flow/$level.cfg.tcl

source flow/read_lefs.tcl
read_def $::env(DEF)

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M4" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Layers/M5" visible true
gui::set_display_controls "Nets/Signal" visible true
gui::set_display_controls "Nets/Clock" visible true
gui::set_display_controls "Pin Markers" visible true
gui::set_display_controls "Blockages/*" visible false
save_image -resolution 0.1 $::env(PICTURE)
