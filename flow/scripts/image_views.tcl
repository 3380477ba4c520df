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
