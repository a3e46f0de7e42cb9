# ============================================================================
# grid.tcl
# Taps, power grid and bump feed points of the mesh top
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $NUM_CORES
read_db $RESULTS_DIR/3_pins.odb

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]

# Taps
tapcell \
  -distance $TAP_DISTANCE \
  -tapcell_master $TAP_CELL_NAME \
  -endcap_master $TAP_CELL_NAME \
  -halo_width_x $MACRO_ROWS_HALO_X \
  -halo_width_y $MACRO_ROWS_HALO_Y

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Bump array
# Bumps alternate between VDD and VSS in both directions at the bump pitch,
# centred on the die, each with a square landing.
set bump_columns [expr {int(($die_width - $BUMP_LANDING) / $BUMP_PITCH) + 1}]
set bump_rows [expr {int(($die_height - $BUMP_LANDING) / $BUMP_PITCH) + 1}]
set bump_x0 [expr {($die_width - ($bump_columns - 1) * $BUMP_PITCH) / 2}]
set bump_y0 [expr {($die_height - ($bump_rows - 1) * $BUMP_PITCH) / 2}]

# Core grid
# VSS straps of M8 and M9 run a quarter pitch before each bump centre and VDD
# straps a quarter pitch after it, so every landing crosses straps of both.
define_pdn_grid -name core -voltage_domains CORE -starts_with GROUND -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
foreach {layer width pitch offset} $CORE_STRAPS {
  if {$offset eq "bump"} {
    set start [expr {[[$tech findLayer $layer] getDirection] eq "HORIZONTAL" ? $bump_y0 - $core_bottom : $bump_x0 - $core_left}]
    set offset [expr {fmod($start - $pitch / 4 + 10 * $pitch, $pitch)}]
  }
  add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch \
    -spacing [expr {$pitch / 2 - $width}] -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $M6_M7_CUT_PITCH
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $M8_M9_CUT_PITCH

# SRAM grid
# Dense M5 straps cross the SRAM's M4 stripes and carry the flank's current
# up to the core grid.
define_pdn_grid -name sram -macro -cells $SRAM_MASTER -voltage_domains CORE \
  -halo [list $MACRO_ROWS_HALO_X $MACRO_ROWS_HALO_Y]
foreach {layer width pitch offset} $SRAM_STRAPS {
  add_pdn_stripe -grid sram -layer $layer -width $width -pitch $pitch \
    -spacing [expr {$pitch / 2 - $width}] -offset $offset
}
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch $M6_M7_CUT_PITCH

# Tile grid
# The core grid's M7 straps land on the tile's M6 straps. Its M5 and M6 straps
# stop a halo short of the tile, clear of the link pins on the tile's edges.
define_pdn_grid -name tile -macro -cells $TILE_MASTER -voltage_domains CORE \
  -halo [list $MACRO_ROWS_HALO_X $MACRO_ROWS_HALO_Y]
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch $M6_M7_CUT_PITCH

pdngen

# Grid check
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $RESULTS_DIR/grid_$net.rpt
}

# Bump feed points
# Each bump feeds its net where that net's M9 straps cross the landing, at
# the strap's centre line and the bump's height.
set half [expr {$BUMP_LANDING / 2}]
set sources [dict create VDD {} VSS {}]
set failures {}
for {set row 0} {$row < $bump_rows} {incr row} {
  for {set column 0} {$column < $bump_columns} {incr column} {
    set net [expr {($row + $column) % 2 == 0 ? "VDD" : "VSS"}]
    set x [expr {$bump_x0 + $column * $BUMP_PITCH}]
    set y [expr {$bump_y0 + $row * $BUMP_PITCH}]
    set points 0
    foreach swire [[$block findNet $net] getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M9"} {
          continue
        }
        set strap_x [expr {([ord::dbu_to_microns [$shape xMin]] + [ord::dbu_to_microns [$shape xMax]]) / 2}]
        set strap_bottom [ord::dbu_to_microns [$shape yMin]]
        set strap_top [ord::dbu_to_microns [$shape yMax]]
        if {abs($strap_x - $x) <= $half && $strap_bottom <= $y && $strap_top >= $y} {
          dict lappend sources $net [list $strap_x $y [ord::dbu_to_microns [$shape getDX]]]
          incr points
        }
      }
    }
    if {$points == 0} {
      lappend failures [format "%s bump at (%.3f, %.3f) crosses no M9 strap of its net" $net $x $y]
    }
  }
}
if {[llength $failures] > 0} {
  error "bump feed points:\n  [join $failures "\n  "]"
}

foreach net {VDD VSS} {
  set out [open $RESULTS_DIR/bumps_$net.vsrc w]
  set volts [expr {$net eq "VDD" ? $SUPPLY_VOLTAGE : 0.0}]
  foreach point [dict get $sources $net] {
    lassign $point x y width
    puts $out [format "%.3f, %.3f, %.3f, %.3f" $x $y $width $volts]
  }
  close $out
}

# The committed copy of this file is what sign-off reads, so it carries
# the ruled banner of a source file.
set rule "# [string repeat = 77]"
set out [open $RESULTS_DIR/power_sources.toml w]
puts $out $rule
puts $out "# $DESIGN_NAME.power.toml"
puts $out "# Bump feed points, generated by flow/mesh/grid.tcl"
puts $out $rule
puts $out ""
puts $out [format "# %d x %d bumps at %.1f um pitch, %.1f um landings" $bump_columns $bump_rows $BUMP_PITCH $BUMP_LANDING]
puts $out "\[power\]"
foreach net {VDD VSS} {
  set points {}
  foreach point [dict get $sources $net] {
    lassign $point x y
    lappend points [format {["M9", %.3f, %.3f]} $x $y]
  }
  puts $out "sources.$net = \[\n  [join $points ",\n  "],\n\]"
}
close $out
puts [format "bump feed points: %d VDD, %d VSS, in %s" \
  [llength [dict get $sources VDD]] [llength [dict get $sources VSS]] $RESULTS_DIR/power_sources.toml]

write_db $RESULTS_DIR/4_grid.odb
