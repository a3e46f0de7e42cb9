# ============================================================================
# report.tcl
# Utilization, cell spread and legality of the placed top
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $NUM_CORES
read_db $RESULTS_DIR/5_2_detail.odb
source $RESULTS_DIR/tile_area.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

# Array and flank edges
set array_bottom 1e9
set array_top 0
set west_right 0
set east_left 1e9
set west_left 1e9
set east_right 0
set macro_area 0.0
set sram_area 0.0
set tile_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set b [$inst getBBox]
  set macro_area [expr {$macro_area + [microns [$b dx]] * [microns [$b dy]]}]
  if {[$master getName] eq $SRAM_MASTER} {
    set sram_area [expr {$sram_area + [microns [$b dx]] * [microns [$b dy]]}]
    continue
  }
  incr tile_count
  set array_bottom [expr {min($array_bottom, [microns [$b yMin]])}]
  set array_top [expr {max($array_top, [microns [$b yMax]])}]
  if {[$inst getOrient] eq $WEST_TILE_ORIENT} {
    set west_left [expr {min($west_left, [microns [$b xMin]])}]
    set west_right [expr {max($west_right, [microns [$b xMax]])}]
  } else {
    set east_left [expr {min($east_left, [microns [$b xMin]])}]
    set east_right [expr {max($east_right, [microns [$b xMax]])}]
  }
}

# Standard cells by region
set regions {south_strip north_strip row_channels central_channel flank_gaps}
foreach region $regions {
  set count($region) 0
  set area($region) 0.0
}
set cell_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set b [$inst getBBox]
  set size [expr {[microns [$b dx]] * [microns [$b dy]]}]
  if {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $size}]
    continue
  }
  set cell_area [expr {$cell_area + $size}]
  set x [microns [expr {([$b xMin] + [$b xMax]) / 2}]]
  set y [microns [expr {([$b yMin] + [$b yMax]) / 2}]]
  if {$y < $array_bottom} {
    set region south_strip
  } elseif {$y > $array_top} {
    set region north_strip
  } elseif {$x > $west_right && $x < $east_left} {
    set region central_channel
  } elseif {$x < $west_left || $x > $east_right} {
    set region flank_gaps
  } else {
    set region row_channels
  }
  incr count($region)
  set area($region) [expr {$area($region) + $size}]
}

puts "Top standard cells by region"
puts [format "  %-18s %8s %12s" region cells "area (um2)"]
foreach region $regions {
  puts [format "  %-18s %8d %12.1f" $region $count($region) $area($region)]
}
puts ""

# Utilization
set tiles_area [expr {$tile_count * $TILE_CELL_AREA}]
set flat_area [expr {$cell_area + $tap_area + $tiles_area + $sram_area}]
puts "Utilization over the core of [format %.1f $core_area] um2"
puts [format "  %-44s %12.1f um2" "top standard cells" $cell_area]
puts [format "  %-44s %12.1f um2" "taps and end caps" $tap_area]
puts [format "  %-44s %12.1f um2" "tile standard cells, $tile_count x $TILE_CELLS" $tiles_area]
puts [format "  %-44s %12.1f um2" "SRAMs" $sram_area]
puts [format "  %-44s %12.1f %%" "flat utilization (cells of both levels, SRAMs)" [expr {100.0 * $flat_area / $core_area}]]
puts [format "  %-44s %12.1f %%" "outline utilization (cells, taps, macros)" [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
puts ""
report_design_area
puts ""

# Legality
check_placement -verbose
puts "check_placement: no violations"
