# =============================================================================
# picture.tcl  Layout picture of a placed level
# =============================================================================
# Run by openroad with QT_QPA_PLATFORM=offscreen, from a DEF.

set level    $::env(LEVEL)
set platform $::env(PLATFORM_DIR)
source flow/$level.cfg.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
}
foreach master $block_masters {
    read_lef build/$master/abstract/$master.lef
}
read_def $::env(DEF)

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M4" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false
gui::set_display_controls "Pin Markers" visible true
gui::set_display_controls "Blockages/*" visible false
save_image -resolution 0.1 $::env(PICTURE)
