# ============================================================================
# image_views.tcl : placement and congestion views
# ============================================================================

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Misc/Detailed view" visible true

# Placement
save_image -width 600 $::env(REPORTS_DIR)/image_placed.png

# Congestion over the placement
if {[info exists ::env(IMAGE_CONGESTION)]} {
  gui::set_heatmap Routing rebuild
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  save_image -width 600 $::env(REPORTS_DIR)/image_congestion.png
}

# Routing on a routed database
if {[info exists ::env(IMAGE_ROUTED)]} {
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/Pins" visible false
  save_image -width 900 $::env(REPORTS_DIR)/image_routed.png
}
