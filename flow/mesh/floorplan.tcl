# ============================================================================
# floorplan.tcl
# Die, core and rows of the mesh top
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $NUM_CORES

# Libraries and netlist
read_lef $TECH_LEF
foreach lef $SC_LEF {
  read_lef $lef
}
read_lef $SRAM_LEF
read_lef $::env(TILE_LEF)
read_verilog $::env(SYNTH_NETLIST_FILES)
link_design $DESIGN_NAME

# Cells by master
set block [ord::get_db_block]
set tiles {}
set srams {}
set top_area 0.0
set top_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  if {[$master getName] eq $TILE_MASTER} {
    lappend tiles $inst
    set tile_width $width
    set tile_height $height
  } elseif {[$master getName] eq $SRAM_MASTER} {
    lappend srams $inst
    set sram_width $width
    set sram_height $height
  } elseif {[$master isCore]} {
    set top_area [expr {$top_area + $width * $height}]
    incr top_cells
  } else {
    error "[$inst getName] of [$master getName] is neither a standard cell, a tile nor an SRAM"
  }
}
set tile_count [expr {$TILE_ROWS * $TILE_COLUMNS}]
if {[llength $tiles] != $tile_count || [llength $srams] != 2 * $tile_count} {
  error "expected $tile_count tiles and [expr {2 * $tile_count}] SRAMs, found [llength $tiles] and [llength $srams]"
}

# Flat cell area
source $RESULTS_DIR/tile_area.tcl
set sram_area [expr {[llength $srams] * $sram_width * $sram_height}]
set tiles_area [expr {$tile_count * $TILE_CELL_AREA}]
set flat_area [expr {$top_area + $tiles_area + $sram_area}]

# Core size
# The flank stack sets the height. The width is that of the frozen outline,
# which must hold the array and both flanks side by side. The width that
# the utilization asks for is only reported.
foreach lib [[ord::get_db] getLibs] {
  if {[set found [$lib findSite $PLACE_SITE]] ne "NULL"} {
    set site $found
  }
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set flank_srams [expr {[llength $srams] / 2}]
set flank_height [expr {$flank_srams * $sram_height + ($flank_srams - 1) * $SRAM_GAP}]
set array_height [expr {$TILE_ROWS * $tile_height + ($TILE_ROWS - 1) * $TILE_ROW_CHANNEL}]
set core_height [expr {ceil($flank_height / $row_height - 1e-6) * $row_height}]
set rule_width [expr {$flat_area / ($CORE_UTILIZATION / 100.0 * $core_height)}]
set fit_width [expr {2 * ($sram_width + $FLANK_GAP) + $TILE_COLUMNS * $tile_width + ($TILE_COLUMNS - 1) * $TILE_COLUMN_CHANNEL}]
set core_width [expr {round($OUTLINE_CORE_WIDTH / $site_width) * $site_width}]
if {$fit_width > $core_width} {
  error [format "flanks and array need %.2f um, more than the outline's core width of %.2f um" $fit_width $core_width]
}
if {$array_height > $core_height} {
  error [format "tile array of %.2f um is taller than the flank of %.2f um" $array_height $core_height]
}

# Die and rows
set die_width [expr {$core_width + 2 * $CORE_MARGIN}]
set die_height [expr {$core_height + 2 * $CORE_MARGIN}]
initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $CORE_MARGIN $CORE_MARGIN [expr {$CORE_MARGIN + $core_width}] [expr {$CORE_MARGIN + $core_height}]] \
  -site $PLACE_SITE
source $MAKE_TRACKS

# Derivation
set core_area [expr {$core_width * $core_height}]
set lines [list "Flat utilization of $DESIGN_NAME"]
lappend lines [format "  %-34s %10d cells %12.1f um2" "top standard cells" $top_cells $top_area]
lappend lines [format "  %-34s %10d cells %12.1f um2" "tile standard cells, $tile_count x $TILE_CELLS" [expr {$tile_count * $TILE_CELLS}] $tiles_area]
lappend lines [format "  %-34s %10d       %12.1f um2" "SRAMs, $SRAM_MASTER" [llength $srams] $sram_area]
lappend lines [format "  %-34s %29.1f um2" "total" $flat_area]
lappend lines [format "  %-34s %29.2f um" "core height, flank of $flank_srams SRAMs" $core_height]
lappend lines [format "  %-34s %29.2f um" "core width at $CORE_UTILIZATION%" $rule_width]
lappend lines [format "  %-34s %29.2f um" "core width of flanks and array" $fit_width]
lappend lines [format "  %-34s %20.2f x %.2f um" "core" $core_width $core_height]
lappend lines [format "  %-34s %28.1f %%" "flat utilization" [expr {100.0 * $flat_area / $core_area}]]
puts [join $lines \n]
file mkdir $RESULTS_DIR/reports
set out [open $RESULTS_DIR/reports/floorplan.rpt w]
puts $out [join $lines \n]
close $out

write_db $RESULTS_DIR/1_floorplan.odb
