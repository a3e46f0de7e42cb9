# ============================================================================
# picture.tcl
# Pictures of the placed mesh top
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_lef $TECH_LEF
foreach lef $SC_LEF {
  read_lef $lef
}
read_lef $SRAM_LEF
read_lef $::env(TILE_LEF)
read_def $RESULTS_DIR/5_2_detail.def

# Placement
# Display options carry over from one picture to the next, so each picture
# sets every option that it depends on.
save_image -width 2000 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $RESULTS_DIR/ufd_mesh_place.png

# Power grid
# The M1 and M2 rails would cover the straps at this scale.
save_image -width 2000 \
  -display_option {Nets/Power true} \
  -display_option {Nets/Ground true} \
  -display_option {Layers/M1 false} \
  -display_option {Layers/M2 false} \
  $RESULTS_DIR/ufd_mesh_grid.png
