# ============================================================================
# macros.tcl
# Tile array and SRAM flanks of the mesh top
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $NUM_CORES
read_db $RESULTS_DIR/1_floorplan.odb

# Macros by master
set block [ord::get_db_block]
set tiles [dict create]
set srams [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master getName] eq $TILE_MASTER} {
    if {![regexp $TILE_NAME_PATTERN $name -> row column]} {
      error "tile $name does not match $TILE_NAME_PATTERN"
    }
    dict set tiles $row,$column $inst
    set tile_width [ord::dbu_to_microns [$master getWidth]]
    set tile_height [ord::dbu_to_microns [$master getHeight]]
  } elseif {[$master getName] eq $SRAM_MASTER} {
    if {![regexp $SRAM_NAME_PATTERN $name -> row column parity]} {
      error "SRAM $name does not match $SRAM_NAME_PATTERN"
    }
    dict set srams $row,$column,$parity $inst
    set sram_width [ord::dbu_to_microns [$master getWidth]]
    set sram_height [ord::dbu_to_microns [$master getHeight]]
  }
}
if {[dict size $tiles] != $TILE_ROWS * $TILE_COLUMNS || [dict size $srams] != 2 * $TILE_ROWS * $TILE_COLUMNS} {
  error "found [dict size $tiles] tiles and [dict size $srams] SRAMs with distinct names"
}

# Placement with the tool's snapping
# place_macro puts the pins of each macro on the routing tracks, which can move
# it by part of a track pitch. The result is read back, and a macro that
# overshoots its channel or the core is moved back by the overshoot.
proc box {inst} {
  set b [$inst getBBox]
  return [list [ord::dbu_to_microns [$b xMin]] [ord::dbu_to_microns [$b yMin]] \
               [ord::dbu_to_microns [$b xMax]] [ord::dbu_to_microns [$b yMax]]]
}

proc place {inst x y orient} {
  $inst setPlacementStatus PLACED
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  return [box $inst]
}

set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set fit_width [expr {2 * ($sram_width + $FLANK_GAP) + $TILE_COLUMNS * $tile_width + ($TILE_COLUMNS - 1) * $TILE_COLUMN_CHANNEL}]
set west_x [expr {$core_left + ($core_right - $core_left - $fit_width) / 2 + $sram_width + $FLANK_GAP}]

# Tile array
# Tile row 0 holds mesh rows 0 to 5 and sits at the north edge of the core,
# below a strip of rows for the ties of its north link inputs. The east
# column is mirrored, so both inner edges face the central channel.
set array_top [expr {$core_top - $NORTH_STRIP}]
set y [expr {$array_top - $tile_height}]
for {set row 0} {$row < $TILE_ROWS} {incr row} {
  set west [dict get $tiles $row,0]
  lassign [place $west $west_x $y $WEST_TILE_ORIENT] - bottom west_right top
  for {set try 1} {$top > $array_top && $try <= 10} {incr try} {
    set y [expr {$y - ($top - $array_top) - 0.001 * $try}]
    lassign [place $west $west_x $y $WEST_TILE_ORIENT] - bottom west_right top
  }
  set east [dict get $tiles $row,1]
  set east_x [expr {$west_right + $TILE_COLUMN_CHANNEL}]
  lassign [place $east $east_x $bottom $EAST_TILE_ORIENT] east_left
  for {set try 1} {$east_left - $west_right > $CHANNEL_LIMIT && $try <= 10} {incr try} {
    set east_x [expr {$east_x - ($east_left - $west_right - $CHANNEL_LIMIT) - 0.001 * $try}]
    lassign [place $east $east_x $bottom $EAST_TILE_ORIENT] east_left
  }
  set y [expr {$bottom - $TILE_ROW_CHANNEL - $tile_height}]
}

# SRAM flanks
# Each flank stacks its SRAMs from the south edge of the core, pins toward
# the array, and each tile's pair takes the two places nearest its row.
set flank_srams [expr {2 * $TILE_ROWS}]
set west_flank [expr {[lindex [box [dict get $tiles 0,0]] 0] - $FLANK_GAP - $sram_width}]
set east_flank [expr {[lindex [box [dict get $tiles 0,1]] 2] + $FLANK_GAP}]
for {set row 0} {$row < $TILE_ROWS} {incr row} {
  foreach parity {even odd} slot [list [expr {2 * $row}] [expr {2 * $row + 1}]] {
    set y [expr {$core_bottom + ($flank_srams - 1 - $slot) * ($sram_height + $SRAM_GAP)}]
    place [dict get $srams $row,0,$parity] $west_flank $y $WEST_SRAM_ORIENT
    place [dict get $srams $row,1,$parity] $east_flank $y $EAST_SRAM_ORIENT
  }
}

set failures {}
foreach inst [concat [dict values $tiles] [dict values $srams]] {
  $inst setPlacementStatus FIRM
  lassign [box $inst] left bottom right top
  if {$left < $core_left || $bottom < $core_bottom || $right > $core_right || $top > $core_top} {
    lappend failures "[$inst getName] leaves the core"
  }
}
set tile_orient [list $WEST_TILE_ORIENT $EAST_TILE_ORIENT]
set sram_orient [list $WEST_SRAM_ORIENT $EAST_SRAM_ORIENT]

# Channels
for {set row 0} {$row < $TILE_ROWS} {incr row} {
  lassign [box [dict get $tiles $row,0]] - - west_edge
  lassign [box [dict get $tiles $row,1]] east_edge
  set channel [expr {$east_edge - $west_edge}]
  puts [format "column channel, tile row %d: %.3f um" $row $channel]
  if {$channel > $CHANNEL_LIMIT || $channel <= 0} {
    lappend failures [format "column channel of tile row %d is %.3f um" $row $channel]
  }
  if {$row == 0} {
    continue
  }
  for {set column 0} {$column < $TILE_COLUMNS} {incr column} {
    lassign [box [dict get $tiles $row,$column]] - - - lower_top
    lassign [box [dict get $tiles [expr {$row - 1}],$column]] - upper_bottom
    set channel [expr {$upper_bottom - $lower_top}]
    puts [format "row channel above tile (%d, %d): %.3f um" $row $column $channel]
    if {$channel > $CHANNEL_LIMIT || $channel <= 0} {
      lappend failures [format "row channel above tile (%d, %d) is %.3f um" $row $column $channel]
    }
  }
}

# SRAM gaps and reach
dict for {key sram} $srams {
  lassign [split $key ,] row column parity
  lassign [box $sram] sram_left sram_bottom sram_right sram_top
  lassign [box [dict get $tiles $row,$column]] tile_left tile_bottom tile_right tile_top
  set gap [expr {$column == 0 ? $tile_left - $sram_right : $sram_left - $tile_right}]
  set reach [expr {max(0.0, max($sram_bottom - $tile_top, $tile_bottom - $sram_top))}]
  if {abs($gap - $FLANK_GAP) > 0.05} {
    lappend failures [format "%s lies %.3f um from its tile" [$sram getName] $gap]
  }
  if {$reach > $SRAM_ROW_REACH} {
    lappend failures [format "%s lies %.3f um from its tile row" [$sram getName] $reach]
  }
  if {[$sram getOrient] ne [lindex $sram_orient $column]} {
    lappend failures "[$sram getName] is placed [$sram getOrient]"
  }
}
dict for {key tile} $tiles {
  lassign [split $key ,] row column
  if {[$tile getOrient] ne [lindex $tile_orient $column]} {
    lappend failures "[$tile getName] is placed [$tile getOrient]"
  }
}

# Macro table
puts [format "%-28s %-16s %10s %10s %6s" instance master x y orient]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [concat [dict values $tiles] [dict values $srams]]] {
  lassign [box $inst] x y
  puts [format "%-28s %-16s %10.3f %10.3f %6s" [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
}

if {[llength $failures] > 0} {
  error "macro placement:\n  [join $failures "\n  "]"
}

write_db $RESULTS_DIR/2_macros.odb
