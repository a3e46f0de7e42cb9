# ============================================================================
# floorplan.tcl
# Die, core, rows, tracks and taps of the tile
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

read_lef $TECH_LEF
foreach lef $SC_LEF {
  read_lef $lef
}
read_libraries
read_verilog $::env(SYNTH_NETLIST_FILES)
link_design $DESIGN_NAME
read_sdc $::env(SDC_FILE)

# ----------------------------------------------------------------------------
# Die and core
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core_target [expr {$OUTLINE_CELL_AREA * 100.0 / $CORE_UTILIZATION}]

# Solve (w - 2m)(a w - 2m) = core area for the die width w, so that the
# die rather than the core keeps the 4:3 outline that the top abuts.
set a $CORE_ASPECT_RATIO
set m $CORE_MARGIN
set b [expr {2.0 * $m * (1.0 + $a)}]
set die_width [expr {($b + sqrt($b * $b - 4.0 * $a * (4.0 * $m * $m - $core_target))) / (2.0 * $a)}]

set sites       [expr {round(($die_width - 2.0 * $m) / $SITE_WIDTH)}]
set rows        [expr {round(($a * $die_width - 2.0 * $m) / $ROW_HEIGHT)}]
set core_width  [expr {$sites * $SITE_WIDTH}]
set core_height [expr {$rows * $ROW_HEIGHT}]
set die_width   [expr {$core_width + 2.0 * $m}]
set die_height  [expr {$core_height + 2.0 * $m}]

initialize_floorplan \
  -site      $PLACE_SITE \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $m $m [expr {$m + $core_width}] [expr {$m + $core_height}]]

source $PLATFORM_DIR/openRoad/make_tracks.tcl
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

# ----------------------------------------------------------------------------
# Ties and taps
# ----------------------------------------------------------------------------

repair_tie_fanout -separation $TIE_SEPARATION $TIELO_CELL_AND_PORT
repair_tie_fanout -separation $TIE_SEPARATION $TIEHI_CELL_AND_PORT

tapcell \
  -distance       $TAP_DISTANCE \
  -tapcell_master $TAP_CELL_NAME \
  -endcap_master  $TAP_CELL_NAME

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------

set report [open [file join $reports_dir floorplan.rpt] w]
puts $report [format "%-22s %10.1f um2" "netlist cell area" $cell_area]
puts $report [format "%-22s %10.3f um" "die width" $die_width]
puts $report [format "%-22s %10.3f um" "die height" $die_height]
puts $report [format "%-22s %10.4f" "die width over height" [expr {$die_width / $die_height}]]
puts $report [format "%-22s %10d" "rows" $rows]
puts $report [format "%-22s %10d" "sites a row" $sites]
puts $report [format "%-22s %10.1f %%" "utilization" [expr {100.0 * $cell_area / ($core_width * $core_height)}]]
close $report

save_stage floorplan
