# ============================================================================
# picture.tcl
# Picture of the placed tile from its DEF
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_lef $TECH_LEF
foreach lef $SC_LEF {
  read_lef $lef
}
read_def $::env(DEF_FILE)

save_image -width 1600 $::env(PICTURE_FILE)
