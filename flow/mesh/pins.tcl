# ============================================================================
# pins.tcl
# Top-level pins on the south edge
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $NUM_CORES
read_db $RESULTS_DIR/2_macros.odb

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set clock_x [expr {$die_width / 2}]

# Clock pin
place_pin -pin_name $CLOCK_PORT -layer $IO_PLACER_V -location [list $clock_x 0] -force_to_die_boundary

# Stretch between the flanks
set flank_right 0.0
set flank_left $die_width
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $SRAM_MASTER} {
    continue
  }
  set b [$inst getBBox]
  if {[ord::dbu_to_microns [$b xMax]] < $clock_x} {
    set flank_right [expr {max($flank_right, [ord::dbu_to_microns [$b xMax]])}]
  } else {
    set flank_left [expr {min($flank_left, [ord::dbu_to_microns [$b xMin]])}]
  }
}

# Interface groups
set groups {}
foreach pattern $PIN_GROUPS {
  set names {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  if {[llength $names] == 0} {
    error "no port matches $pattern"
  }
  lappend groups -group_pins [lsort -dictionary $names]
}

# Other pins
# Only the south edge between the flanks takes pins, and the clock keeps
# a clear stretch on each side.
place_pins \
  -hor_layers $IO_PLACER_H \
  -ver_layers $IO_PLACER_V \
  -min_distance $PIN_MIN_DISTANCE \
  -min_distance_in_tracks \
  -exclude top:* \
  -exclude left:* \
  -exclude right:* \
  -exclude bottom:0-$flank_right \
  -exclude bottom:$flank_left-$die_width \
  -exclude bottom:[expr {$clock_x - $CLOCK_PIN_CLEARANCE}]-[expr {$clock_x + $CLOCK_PIN_CLEARANCE}] \
  {*}$groups

# Pin check
set failures {}
foreach bterm [$block getBTerms] {
  set pins [$bterm getBPins]
  if {[llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    lappend failures "[$bterm getName] is not placed"
    continue
  }
  set b [[lindex $pins 0] getBBox]
  set x [expr {([ord::dbu_to_microns [$b xMin]] + [ord::dbu_to_microns [$b xMax]]) / 2}]
  if {[$b yMin] != [$die yMin]} {
    lappend failures "[$bterm getName] is not on the south edge"
  } elseif {$x < $flank_right || $x > $flank_left} {
    lappend failures [format "%s at x %.3f lies beside a flank" [$bterm getName] $x]
  }
  if {[$bterm getName] eq $CLOCK_PORT} {
    puts [format "clock pin at x %.3f um, centre of the south edge %.3f um" $x $clock_x]
    if {abs($x - $clock_x) > 0.1} {
      lappend failures [format "%s lies %.3f um from the centre" $CLOCK_PORT [expr {$x - $clock_x}]]
    }
  }
}
if {[llength $failures] > 0} {
  error "pin placement:\n  [join $failures "\n  "]"
}

write_db $RESULTS_DIR/3_pins.odb
