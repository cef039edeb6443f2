# ==========================================================================
# picture.tcl : picture of the placed or routed uoc_way
# ==========================================================================

source flow/common/lef.tcl
read_def $::env(DEF)

# Cells, SRAMs and pins, without the supply grid; display controls exist
# only inside the viewer, which runs headless here
proc draw_picture {} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -width 420 $::env(IMAGE)
}
gui::show draw_picture false
