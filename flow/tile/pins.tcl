# ============================================================================
# pins.tcl
# Edge pins of the tile, placed between the supply straps
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

open_stage power

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set die_width   [expr {double([$die xMax]) / $dbu}]
set die_height  [expr {double([$die yMax]) / $dbu}]
set core_left   [expr {double([$core xMin]) / $dbu}]
set core_right  [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top    [expr {double([$core yMax]) / $dbu}]

# ----------------------------------------------------------------------------
# Track and strap geometry
# ----------------------------------------------------------------------------

# Tracks of a layer across its preferred direction, as {offset pitch}
proc layer_tracks {layer_name} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid  [[ord::get_db_block] findTrackGrid $layer]
  set dbu   [[ord::get_db_block] getDbUnitsPerMicron]
  if {[$layer getDirection] == "VERTICAL"} {
    set pattern [$grid getGridPatternX 0]
  } else {
    set pattern [$grid getGridPatternY 0]
  }
  lassign $pattern origin count step
  return [list [expr {double($origin) / $dbu}] [expr {double($step) / $dbu}]]
}

# Spans of the supply straps on one layer across its direction, widened
# by the clearance
proc strap_spans {layer_name} {
  set dbu   [[ord::get_db_block] getDbUnitsPerMicron]
  set spans {}
  foreach net_name {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] != $layer_name} {
          continue
        }
        if {[[$box getTechLayer] getDirection] == "VERTICAL"} {
          set low [$box xMin]
          set high [$box xMax]
        } else {
          set low [$box yMin]
          set high [$box yMax]
        }
        lappend spans [list [expr {double($low) / $dbu - $::STRAP_CLEARANCE}] [expr {double($high) / $dbu + $::STRAP_CLEARANCE}]]
      }
    }
  }
  return $spans
}

# Tracks of a layer inside [low, high] whose pins clear every span
proc free_tracks {layer_name low high spans} {
  lassign [layer_tracks $layer_name] origin step
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set half  [expr {double([$layer getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron] / 2.0}]
  set tracks {}
  for {set i [expr {int(ceil(($low - $origin) / $step))}]} {$origin + $i * $step <= $high} {incr i} {
    set position [expr {$origin + $i * $step}]
    set clear 1
    foreach span $spans {
      lassign $span from to
      if {$position + $half > $from && $position - $half < $to} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend tracks $position
    }
  }
  return $tracks
}

# Count slots spread evenly over the free tracks
proc spread {tracks count} {
  set available [llength $tracks]
  if {$available < $count} {
    error "only $available free tracks for $count pins"
  }
  set slots {}
  for {set i 0} {$i < $count} {incr i} {
    lappend slots [lindex $tracks [expr {int(($i + 0.5) * $available / $count)}]]
  }
  return $slots
}

# Shape of a pin, as wide as the layer's wire and reaching into the die
proc pin_size {layer_name} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set width [expr {double([$layer getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
  if {[$layer getDirection] == "VERTICAL"} {
    return [list $width $::PIN_DEPTH]
  }
  return [list $::PIN_DEPTH $width]
}

proc nearest_track {layer_name position} {
  lassign [layer_tracks $layer_name] origin step
  return [expr {$origin + round(($position - $origin) / $step) * $step}]
}

set link_spans  [strap_spans $LINK_PIN_LAYER]
set inner_spans [strap_spans $INNER_IN_LAYER]

# ----------------------------------------------------------------------------
# North and south links
# ----------------------------------------------------------------------------

# Word k sits over the eighth of the core that column k fills. Each
# north_out bit shares its x with the same south_in bit, and each north_in
# bit with the same south_out bit, so that stacked tiles face each other.
set column_width [expr {($core_right - $core_left) / $TILE_COLUMNS}]
set north_y [expr {$die_height - $PIN_DEPTH / 2.0}]
set south_y [expr {$PIN_DEPTH / 2.0}]
set link_size [pin_size $LINK_PIN_LAYER]

for {set k 0} {$k < $TILE_COLUMNS} {incr k} {
  set low   [expr {$core_left + $k * $column_width}]
  set high  [expr {$low + $column_width}]
  set slots [spread [free_tracks $LINK_PIN_LAYER $low $high $link_spans] [expr {2 * $LINK_W}]]
  for {set b 0} {$b < $LINK_W} {incr b} {
    set bit    [expr {$LINK_W * $k + $b}]
    set x_out  [lindex $slots [expr {2 * $b}]]
    set x_in   [lindex $slots [expr {2 * $b + 1}]]
    place_pin -pin_name "north_out\[$bit\]" -layer $LINK_PIN_LAYER -location [list $x_out $north_y] -pin_size $link_size
    place_pin -pin_name "south_in\[$bit\]"  -layer $LINK_PIN_LAYER -location [list $x_out $south_y] -pin_size $link_size
    place_pin -pin_name "north_in\[$bit\]"  -layer $LINK_PIN_LAYER -location [list $x_in $north_y]  -pin_size $link_size
    place_pin -pin_name "south_out\[$bit\]" -layer $LINK_PIN_LAYER -location [list $x_in $south_y]  -pin_size $link_size
  }
}

# ----------------------------------------------------------------------------
# Inner links, corners and clock
# ----------------------------------------------------------------------------

# Row lr fills the sixth of the core counted from the top. inner_out bits
# go on the horizontal layer below the straps and inner_in bits on the
# strap layer at the same height, so that the mirrored tile across the
# channel faces each word with its partner.
set row_height  [expr {($core_top - $core_bottom) / $TILE_ROWS}]
set inner_x     [expr {$die_width - $PIN_DEPTH / 2.0}]
set clock_y     [nearest_track $CLOCK_PIN_LAYER [expr {$die_height / 2.0}]]
set clock_spans [list [list [expr {$clock_y - $CLOCK_CLEARANCE}] [expr {$clock_y + $CLOCK_CLEARANCE}]]]

# The corner words take the outer quarter of the first and last rows,
# nearest the channel corners that they cross.
set corner_band [expr {$row_height / 4.0}]

for {set lr 0} {$lr < $TILE_ROWS} {incr lr} {
  set high [expr {$core_top - $lr * $row_height}]
  set low  [expr {$high - $row_height}]
  if {$lr == 0} {
    set high [expr {$high - $corner_band}]
  }
  if {$lr == $TILE_ROWS - 1} {
    set low [expr {$low + $corner_band}]
  }
  set slots [spread [free_tracks $INNER_IN_LAYER $low $high [concat $inner_spans $clock_spans]] $LINK_W]
  for {set b 0} {$b < $LINK_W} {incr b} {
    set bit [expr {$LINK_W * $lr + $b}]
    set y   [lindex $slots $b]
    place_pin -pin_name "inner_in\[$bit\]"  -layer $INNER_IN_LAYER  -location [list $inner_x $y] -pin_size [pin_size $INNER_IN_LAYER]
    place_pin -pin_name "inner_out\[$bit\]" -layer $INNER_OUT_LAYER -location [list $inner_x [nearest_track $INNER_OUT_LAYER $y]] -pin_size [pin_size $INNER_OUT_LAYER]
  }
}

foreach {port low high} [list \
  corner_north_in [expr {$core_top - $corner_band}] $core_top \
  corner_south_in $core_bottom [expr {$core_bottom + $corner_band}]] {
  set slots [spread [free_tracks $INNER_IN_LAYER $low $high $inner_spans] $LINK_W]
  for {set b 0} {$b < $LINK_W} {incr b} {
    place_pin -pin_name "$port\[$b\]" -layer $INNER_IN_LAYER -location [list $inner_x [lindex $slots $b]] -pin_size [pin_size $INNER_IN_LAYER]
  }
}

place_pin -pin_name clk -layer $CLOCK_PIN_LAYER -location [list $inner_x $clock_y] -pin_size [pin_size $CLOCK_PIN_LAYER]

# ----------------------------------------------------------------------------
# Outer edge
# ----------------------------------------------------------------------------

# Each chain's scan ports sit beside the band of flops that the chain
# covers. The stitch cuts the flops into bands by height, chain 0 lowest.
set outer_x     [expr {$PIN_DEPTH / 2.0}]
set outer_step  [lindex [layer_tracks $OUTER_PIN_LAYER] 1]
set band        [expr {($core_top - $core_bottom) / $SCAN_CHAINS}]
set scan_spans  {}
for {set c 0} {$c < $SCAN_CHAINS} {incr c} {
  set y [nearest_track $OUTER_PIN_LAYER [expr {$core_bottom + ($c + 0.5) * $band}]]
  place_pin -pin_name "$SCAN_IN_PORT\[$c\]" -layer $OUTER_PIN_LAYER \
    -location [list $outer_x [expr {$y - $outer_step}]] -pin_size [pin_size $OUTER_PIN_LAYER]
  place_pin -pin_name "$SCAN_OUT_PORT\[$c\]" -layer $OUTER_PIN_LAYER \
    -location [list $outer_x [expr {$y + $outer_step}]] -pin_size [pin_size $OUTER_PIN_LAYER]
  lappend scan_spans [list [expr {$y - 2.5 * $outer_step}] [expr {$y + 2.5 * $outer_step}]]
}

# The other ports, top to bottom: syndromes and commands, SRAM requests,
# the broadcast straps and resets near mid-height, SRAM read data, then
# corrections and status. The straps and the reset reach every element,
# so they sit where the farthest element is nearest. Every port not
# placed above lands here too.
set outer_order {
  syn_valid syn_bits* cmd_op* cmd_layer* cfg_distance*
  mem_addr_even* mem_addr_odd* mem_ce_even mem_ce_odd mem_we_even mem_we_odd mem_wdata*
  tile_col tile_row* rst_n scan_en
  mem_rdata_even* mem_rdata_odd*
  cor_valid cor_data* sts_change
}
set outer_pins {}
foreach pattern $outer_order {
  foreach bterm [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]] {
    if {[string match $pattern $bterm] && [lsearch -exact $outer_pins $bterm] < 0} {
      lappend outer_pins $bterm
    }
  }
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[llength [$bterm getBPins]] == 0 && [lsearch -exact $outer_pins $name] < 0} {
    lappend outer_pins $name
  }
}

set slots [spread [free_tracks $OUTER_PIN_LAYER $core_bottom $core_top $scan_spans] [llength $outer_pins]]
set slots [lreverse $slots]
foreach name $outer_pins y $slots {
  place_pin -pin_name $name -layer $OUTER_PIN_LAYER -location [list $outer_x $y] -pin_size [pin_size $OUTER_PIN_LAYER]
}

save_stage pins
