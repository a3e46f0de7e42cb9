# ============================================================================
# views.tcl
# Parasitics and timing view of the routed tile at one corner
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

# A session holds one corner alone. With several loaded, every view takes
# the slow corner's clock-to-output, which hides hold misses at the top.
set corner $::env(VIEW_CORNER)
read_corner_libraries [list $corner]
read_db [file join $results_dir final.odb]
source $PLATFORM_DIR/setRC.tcl

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

set spef [file join $results_dir ${DESIGN_NAME}_$corner.spef]
extract_parasitics -ext_model_file $RCX_RULES
write_atomic write_spef $spef
read_spef -corner $corner $spef

# ----------------------------------------------------------------------------
# Constraints without input drivers
# ----------------------------------------------------------------------------

# The view would otherwise count the driving cell of the clock port into
# every arc, about 25 ps, which the top's own driver then counts again.
# Each constraint file of the tile is copied without its set_driving_cell
# lines, and the copies source each other as the originals do.
set copies [file join $results_dir views_$corner]
file mkdir $copies
foreach source [glob [file join [file dirname $::env(SDC_FILE)] ${DESIGN_NAME}_*.sdc]] {
  set input [open $source]
  set output [open [file join $copies [file tail $source]] w]
  while {[gets $input line] >= 0} {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
      puts $output $line
    }
  }
  close $input
  close $output
}

set clock_tree_built 1
read_sdc [file join $copies [file tail $::env(SDC_FILE)]]
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------

write_atomic [list write_timing_model -library_name ${DESIGN_NAME}_$corner -cell_name $DESIGN_NAME] \
  [file join $results_dir ${DESIGN_NAME}_$corner.lib]
