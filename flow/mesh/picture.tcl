# ============================================================================
# picture.tcl
# Pictures of the mesh top at one stage
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_lef $TECH_LEF
foreach lef $SC_LEF {
  read_lef $lef
}
read_lef $SRAM_LEF
read_lef $::env(TILE_LEF)
read_def $::env(DEF_FILE)
set stage $::env(PICTURE_STAGE)

# Cells and signal wires
# Display options carry over from one picture to the next, so each picture
# sets every option that it depends on.
save_image -width 2000 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $RESULTS_DIR/ufd_mesh_$stage.png

# Power grid
# The M1 and M2 rails would cover the straps at this scale.
save_image -width 2000 \
  -display_option {Nets/Power true} \
  -display_option {Nets/Ground true} \
  -display_option {Layers/M1 false} \
  -display_option {Layers/M2 false} \
  $RESULTS_DIR/ufd_mesh_${stage}_grid.png
