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

# Strip region
# Every standard cell of the top is placed in the south strip, where the
# tile's port budgets put the top's registers and where the strip's branch
# of the clock tree reaches them. Under the soft blockage alone, 51
# registers of ingress slices 0 and 1 were placed along the flanks, in the
# row channels and in the north strip, and their clock leaves followed
# them (r032). The region closes the rest of the core to cells outside it,
# so it holds every movable cell and is removed after global placement,
# which leaves the channels to the buffers of repair and of the tree.
set strip_region [odb::dbRegion_create $block south_strip]
$strip_region setRegionType INCLUSIVE
odb::dbBox_create $strip_region [expr {$array_left - $flank_gap}] [[$block getCoreArea] yMin] \
  [expr {$array_right + $flank_gap}] $array_bottom
set strip_group [odb::dbGroup_create $strip_region south_strip]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && [$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
    $strip_group addInst $inst
  }
}

# Global placement
set timing [expr {$GPL_TIMING_DRIVEN ? "-timing_driven" : ""}]
global_placement {*}$timing \
  -density $PLACE_DENSITY \
  -pad_left $CELL_PAD_IN_SITES_GLOBAL_PLACEMENT \
  -pad_right $CELL_PAD_IN_SITES_GLOBAL_PLACEMENT
odb::dbGroup_destroy $strip_group
odb::dbRegion_destroy $strip_region

# Gated registers
# The registers behind one clock gate belong to one side of the die. The
# placer left a few of them across the strip (registers of the east halves
# of ingress slices 0, 1, 3 and 5 as far west as 26 um, r034), which would
# stretch the gate's leaf over the strip. A register farther than the reach
# from the median of its gate's registers is moved to that median, and
# legalization finds it a site there.
proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}
set reach [ord::microns_to_dbu $GATED_REGISTER_REACH]
set moved 0
foreach inst [$block getInsts] {
  if {![string match $CLOCK_GATE_MASTERS [[$inst getMaster] getName]]} {
    continue
  }
  set registers {}
  foreach iterm [[[$inst findITerm $CLOCK_GATE_OUTPUT] getNet] getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend registers [$iterm getInst]
    }
  }
  set middle_x [median [lmap register $registers {lindex [$register getLocation] 0}]]
  set middle_y [median [lmap register $registers {lindex [$register getLocation] 1}]]
  foreach register $registers {
    lassign [$register getLocation] x y
    if {abs($x - $middle_x) > $reach} {
      $register setLocation $middle_x $middle_y
      incr moved
    }
  }
}
puts "gated registers moved to their gate's median: $moved"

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
