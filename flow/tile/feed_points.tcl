# ============================================================================
# feed_points.tcl
# Tile supply feed points under the top's M7 straps
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

set output    $::env(FEED_POINTS_FILE)
set instance  $::env(FEED_INSTANCE)
set tolerance 0.002

# ----------------------------------------------------------------------------
# Top's straps
# ----------------------------------------------------------------------------

# Only the table of core straps is taken from the top's settings, which
# would otherwise overwrite the tile's.
set handle [open $::env(MESH_SETTINGS)]
set text [read $handle]
close $handle
if {![regexp {\nset\s+CORE_STRAPS\s+\{([^\}]*)\}} $text -> core_straps]} {
  error "no CORE_STRAPS table in $::env(MESH_SETTINGS)"
}

set strap [lsearch -inline -index 0 [lmap {layer width pitch offset} $core_straps {list $layer $width $pitch $offset}] M7]
if {$strap == ""} {
  error "the top's settings give no M7 straps"
}
lassign $strap - m7_width m7_pitch m7_offset
if {[info exists ::env(FEED_OFFSET_SHIFT)]} {
  set m7_offset [expr {$m7_offset + $::env(FEED_OFFSET_SHIFT)}]
}

read_db $::env(MESH_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set top_core_left [expr {double([[$block getCoreArea] xMin]) / $dbu}]

# The top's grid starts with a VSS strap at the offset from its core edge,
# and each VDD strap lies half a pitch after one.
proc strap_centres {net low high} {
  set first [expr {$::top_core_left + $::m7_offset + ($net == "VDD" ? $::m7_pitch / 2.0 : 0.0)}]
  set centres {}
  for {set k [expr {int(ceil(($low - $first) / $::m7_pitch))}]} {$first + $k * $::m7_pitch <= $high} {incr k} {
    lappend centres [expr {$first + $k * $::m7_pitch}]
  }
  return $centres
}

# ----------------------------------------------------------------------------
# Tile's straps
# ----------------------------------------------------------------------------

# The M6 straps come in VSS and VDD pairs from the tile's settings, and
# must match the supply pins of the tile's view in the top's database.
set master [[ord::get_db] findMaster $DESIGN_NAME]
set tile_width  [expr {double([$master getWidth]) / $dbu}]
set tile_height [expr {double([$master getHeight]) / $dbu}]
set strap_left  $CORE_MARGIN
set strap_right [expr {$tile_width - $CORE_MARGIN}]

set rows [dict create VDD {} VSS {}]
foreach net {VSS VDD} {
  set y [expr {$CORE_MARGIN + $PDN_M6_OFFSET + ($net == "VDD" ? $PDN_M6_WIDTH + $PDN_M6_SPACING : 0.0)}]
  for {} {$y + $PDN_M6_WIDTH / 2.0 <= $tile_height - $CORE_MARGIN} {set y [expr {$y + $PDN_M6_PITCH}]} {
    dict lappend rows $net [format %.3f $y]
  }
}

set failures {}
foreach net {VDD VSS} {
  set pins {}
  foreach mpin [[$master findMTerm $net] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] == "M6"} {
        lappend pins [format %.3f [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
      }
    }
  }
  if {[lsort -real $pins] != [lsort -real [dict get $rows $net]]} {
    lappend failures "the tile's $net M6 pins at y [lsort -real $pins] differ from its settings' [dict get $rows $net]"
  }
}

# ----------------------------------------------------------------------------
# Landings
# ----------------------------------------------------------------------------

# Each M7 strap that lies whole over a tile's M6 straps lands on every one
# of its net, and the landing is mirrored with the tile. Every landing
# must match a via of the top's grid, and every such via a landing.
proc local_x {inst x} {
  set box [$inst getBBox]
  set left [expr {double([$box xMin]) / $::dbu}]
  if {[$inst getOrient] == "MY"} {
    return [expr {$left + $::tile_width - $x}]
  }
  return [expr {$x - $left}]
}

proc sort_points {points} {
  return [lsort -real -index 0 [lsort -real -index 1 [lsort -unique $points]]]
}

proc grid_vias {inst net} {
  set box [$inst getBBox]
  set found {}
  foreach swire [[$::block findNet $net] getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} {
        continue
      }
      set via [$shape getTechVia]
      if {$via == "NULL"} {
        set via [$shape getBlockVia]
      }
      if {[[$via getBottomLayer] getName] != "M6" || [[$via getTopLayer] getName] != "M7"} {
        continue
      }
      if {[$shape xMin] < [$box xMin] || [$shape xMax] > [$box xMax] || [$shape yMin] < [$box yMin] || [$shape yMax] > [$box yMax]} {
        continue
      }

      # A strap that overlaps the end of the M6 straps only in part gets a
      # via narrower than itself. It is left out of the feed points, which
      # then bound the drop from above.
      if {double([$shape xMax] - [$shape xMin]) / $::dbu < $::m7_width - $::tolerance} {
        continue
      }
      set x [expr {([$shape xMin] + [$shape xMax]) / 2.0 / $::dbu}]
      set y [expr {([$shape yMin] + [$shape yMax]) / 2.0 / $::dbu - double([$box yMin]) / $::dbu}]
      lappend found [list [format %.3f [local_x $inst $x]] [format %.3f $y]]
    }
  }
  return [sort_points $found]
}

set landings [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] != $DESIGN_NAME} {
    continue
  }
  set name [$inst getName]
  set left [expr {double([[$inst getBBox] xMin]) / $dbu}]
  foreach net {VDD VSS} {
    set points {}
    foreach x [strap_centres $net [expr {$left + $strap_left + $m7_width / 2.0}] [expr {$left + $strap_right - $m7_width / 2.0}]] {
      foreach y [dict get $rows $net] {
        lappend points [list [format %.3f [local_x $inst $x]] $y]
      }
    }
    set points [sort_points $points]
    set vias [grid_vias $inst $net]
    if {$points != $vias} {
      set unmatched 0
      foreach point $points {
        if {$point ni $vias} {
          incr unmatched
        }
      }
      lappend failures [format "%s %s: %d landings from the strap pitch and offset, %d vias in the top's grid, %d landings without a via" \
        $name $net [llength $points] [llength $vias] $unmatched]
    }
    dict set landings $name $net $points
  }
}

if {![dict exists $landings $instance]} {
  error "no tile instance $instance in $::env(MESH_DB)"
}
if {[llength $failures] > 0} {
  error "feed points:\n  [join $failures "\n  "]"
}

# Positions whose landings are those of the named tile
set same {}
set other {}
dict for {name points} $landings {
  if {$points == [dict get $landings $instance]} {
    lappend same $name
  } else {
    lappend other $name
  }
}

# ----------------------------------------------------------------------------
# Sign-off sources
# ----------------------------------------------------------------------------

set lines {}
lappend lines "# [string repeat = 77]"
lappend lines "# [file tail $output]"
lappend lines "# Tile feed points, generated by flow/tile/feed_points.tcl"
lappend lines "# [string repeat = 77]"
lappend lines ""
lappend lines "# The tile's drop is fed where the top's M7 straps land on its M6 straps,"
lappend lines [format "# %d VDD and %d VSS points of %s, from M7 pairs at a %.2f um pitch" \
  [llength [dict get $landings $instance VDD]] [llength [dict get $landings $instance VSS]] $instance $m7_pitch]
lappend lines [format "# and %.2f um from the top's core edge, checked against the top's vias." $m7_offset]
if {[llength $other] == 0} {
  lappend lines "# Every tile position has these landings."
} else {
  lappend lines "# They hold for [join [lsort $same] {, }] and differ for [join [lsort $other] {, }]."
}
lappend lines "\[power\]"
foreach net {VDD VSS} {
  set entries [lmap point [dict get $landings $instance $net] {format {["M6", %s, %s]} {*}$point}]
  lappend lines "sources.$net = \[\n  [join $entries ",\n  "],\n\]"
}

set partial $output.writing
set handle [open $partial w]
puts $handle [join $lines "\n"]
close $handle
file rename -force $partial $output
puts "feed points of $instance in $output; same landings: [lsort $same]; other: [lsort $other]"
