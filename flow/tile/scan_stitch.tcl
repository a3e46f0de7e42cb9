# ============================================================================
# scan_stitch.tcl
# Scan chains stitched by location, each ended by a lockup latch
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

open_stage global_place

set block [ord::get_db_block]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Removes a cell whose outputs drive nothing, then the cells that only fed it
proc remove_dead_cell {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
      if {$net != "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        return
      }
    } elseif {[$iterm isInputSignal] && [$iterm getNet] != "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL"} {
      set net [$iterm getNet]
      $iterm disconnect
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        remove_dead_cell [$iterm getInst]
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# The flops are cut into one horizontal band a chain, by height. Each chain
# runs east along the lower half of its band and back west along the upper
# half, so that it starts and ends near its ports on the outer edge.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lassign [center $inst] x y
    lappend flops [list $inst $x $y]
  }
}
set flops [lsort -integer -index 2 $flops]
set count [llength $flops]
if {$count < $SCAN_CHAINS} {
  error "$count scan flops for $SCAN_CHAINS chains"
}

#
# Each chain closes on the reset flop of its band nearest its output port:
# the lockup latch after it drives the scan output, which must be known once
# reset ends (the four-state run).
set chains {}
for {set c 0} {$c < $SCAN_CHAINS} {incr c} {
  set first [expr {$c * $count / $SCAN_CHAINS}]
  set last  [expr {($c + 1) * $count / $SCAN_CHAINS - 1}]
  set band  [lrange $flops $first $last]
  set box [[lindex [[$block findBTerm "$SCAN_OUT_PORT\[$c\]"] getBPins] 0] getBBox]
  set port_x [$box xMin]
  set port_y [$box yMin]
  set candidates [lsearch -all -inline -glob -index 0 [lmap flop $band {
    list [[lindex $flop 0] getName] $flop
  }] $SCAN_TAIL_PATTERN]
  if {[llength $candidates] == 0} {
    error "band $c holds no flop that matches $SCAN_TAIL_PATTERN"
  }
  set nearest [lindex [lsort -integer -index 0 [lmap candidate $candidates {
    lassign [lindex $candidate 1] - x y
    list [expr {abs($x - $port_x) + abs($y - $port_y)}] [lindex $candidate 1]
  }]] 0 1]
  set band  [lsearch -all -inline -not -exact $band $nearest]
  set half  [expr {[llength $band] / 2}]
  set out   [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]]
  set back  [lsort -integer -decreasing -index 1 [lrange $band $half end]]
  lappend chains [lmap flop [concat $out $back [list $nearest]] {lindex $flop 0}]
}

# ----------------------------------------------------------------------------
# Scan outputs
# ----------------------------------------------------------------------------

# Synthesis drives the unstitched scan outputs from a tie cell. Those
# drivers come off the ports first, and the cells left without loads go.
for {set c 0} {$c < $SCAN_CHAINS} {incr c} {
  set net [port_net "$SCAN_OUT_PORT\[$c\]"]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      remove_dead_cell $driver
    }
  }
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

set lockup_master [[ord::get_db] findMaster $LOCKUP_CELL]
set report [open [file join $reports_dir scan_stitch.rpt] w]
puts $report [format "%-6s %8s  %-s" chain flops "lockup latch"]

for {set c 0} {$c < $SCAN_CHAINS} {incr c} {
  set chain    [lindex $chains $c]
  set previous [port_net "$SCAN_IN_PORT\[$c\]"]
  foreach flop $chain {
    [$flop findITerm SI] disconnect
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }

  # A negative-level latch holds the last bit for half a cycle, so the
  # next tile's chain can take it on a skewed clock.
  set tail   [lindex $chain end]
  set lockup [odb::dbInst_create $block $lockup_master "scan_lockup_$c"]
  [$lockup findITerm CLK] connect [[$tail findITerm CLK] getNet]
  [$lockup findITerm D] connect $previous
  [$lockup findITerm Q] connect [port_net "$SCAN_OUT_PORT\[$c\]"]
  lassign [center $tail] x y
  $lockup setLocation $x $y
  $lockup setPlacementStatus PLACED
  puts $report [format "%-6d %8d  %-s" $c [llength $chain] [$lockup getName]]
}
close $report

global_connect

save_stage scan_stitch
