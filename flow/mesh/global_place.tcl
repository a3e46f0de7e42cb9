# ============================================================================
# global_place.tcl
# Global placement and electrical repair of the top's cells
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $NUM_CORES

foreach lib $WC_LIB_FILES {
  read_liberty $lib
}
read_liberty $SRAM_LIB
read_liberty $::env(TILE_VIEWS)/${TILE_MASTER}_slow.lib
read_db $RESULTS_DIR/4_scan.odb
read_sdc $::env(SDC_FILE)
source $SET_RC_TCL
set_dont_use $DONT_USE_CELLS
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

# Soft blockage over the array
# The central and row channels carry the clock spine and the links between
# tiles, and the flank gaps the SRAM hold buffers. A soft blockage over the
# array and the strip north of it keeps the top's units in the south strip
# in global placement, while repair buffers and legalization may still use
# the channels. Units placed in the north strip crowded the corners of the
# array with wires to the outer edges of the north tiles (r024).
set block [ord::get_db_block]
set array_left 1e12
set array_right 0
set array_bottom 1e12
set array_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $TILE_MASTER} {
    continue
  }
  set b [$inst getBBox]
  set array_left [expr {min($array_left, [$b xMin])}]
  set array_right [expr {max($array_right, [$b xMax])}]
  set array_bottom [expr {min($array_bottom, [$b yMin])}]
  set array_top [expr {max($array_top, [$b yMax])}]
}
set flank_gap [ord::microns_to_dbu $FLANK_GAP]
set core_top [[$block getCoreArea] yMax]
set blockage [odb::dbBlockage_create $block \
  [expr {$array_left - $flank_gap}] $array_bottom [expr {$array_right + $flank_gap}] $core_top]
$blockage setSoft

# Global placement
set timing [expr {$GPL_TIMING_DRIVEN ? "-timing_driven" : ""}]
global_placement {*}$timing \
  -density $PLACE_DENSITY \
  -pad_left $CELL_PAD_IN_SITES_GLOBAL_PLACEMENT \
  -pad_right $CELL_PAD_IN_SITES_GLOBAL_PLACEMENT

# Tie cells
# Each tied link input of an edge tile gets a tie cell of its own, placed
# beside it, instead of one tie cell whose net spans the array. They come
# after global placement, which would pull them out of the blocked strip.
repair_tie_fanout

# Port buffers and electrical repair
estimate_parasitics -placement
buffer_ports
repair_design

write_db $RESULTS_DIR/5_1_global.odb
