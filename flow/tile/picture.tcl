# ============================================================================
# picture.tcl
# Picture of the tile from one stage's DEF
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_lef $TECH_LEF
foreach lef $SC_LEF {
  read_lef $lef
}
read_def $::env(DEF_FILE)

save_image -width 1600 $::env(PICTURE_FILE)
