# ============================================================================
# save_image.tcl : picture of a placed level
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/3_place.odb

# Cells, macros and pins, without the supply grid
set image $::env(REPORTS_DIR)/placed.png
save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} $image
puts "image: $image"
