# ============================================================================
# scan_stitch.tcl
# Scan chains of the top through the tiles, and the enable's tree
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $NUM_CORES

foreach lib $WC_LIB_FILES {
  read_liberty $lib
}
read_liberty $SRAM_LIB
read_liberty $::env(TILE_VIEWS)/${TILE_MASTER}_slow.lib
read_db $RESULTS_DIR/5_1_global.odb
read_sdc $::env(SDC_FILE)
source $SET_RC_TCL
set_dont_use $DONT_USE_CELLS
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

set block [ord::get_db_block]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# The port whose clock reaches a pin, through clock gates and buffers
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 20} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Removes a cell whose outputs drive nothing, then the cells that only fed it
proc remove_dead_cell {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
      if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        return
      }
    } elseif {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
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

# Moves an input pin to a new net and clears what its old net fed alone
proc reconnect {iterm net} {
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  if {$old ne "NULL" && [llength [$old getITerms]] + [llength [$old getBTerms]] == 1} {
    foreach other [$old getITerms] {
      if {[$other isOutputSignal]} {
        remove_dead_cell [$other getInst]
      }
    }
  }
}

# The net that carries a scan input port into the core, behind its buffer
proc scan_source {name} {
  set net [port_net $name]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
    set output [[[lindex $loads 0] getInst] findITerm Y]
    if {[$output getNet] ne "NULL"} {
      return [$output getNet]
    }
  }
  return $net
}

# The pin that a scan output port takes its bit from. Synthesis drives the
# unstitched output from a tie cell, behind the port's buffer if it has one.
proc scan_sink {name} {
  set net [port_net $name]
  set pin ""
  for {set depth 0} {$depth < 4} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![is_buffer $driver]} {
      break
    }
    set pin [$driver findITerm A]
    set net [$pin getNet]
  }
  if {$pin eq ""} {
    foreach iterm [[port_net $name] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        $iterm disconnect
        remove_dead_cell $driver
      }
    }
    return [port_net $name]
  }
  return $pin
}

# Joins a chain's last net to a scan output, as returned by scan_sink
proc join_output {net sink} {
  if {[string match "*dbITerm*" $sink]} {
    reconnect $sink $net
    return
  }
  # No buffer stands at the port, so a buffer is placed for the join
  set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "[$sink getName]_scan_buffer"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $sink
  set bpin [lindex [[lindex [$sink getBTerms] 0] getBPins] 0]
  set box [$bpin getBBox]
  $buffer setLocation [$box xMin] [expr {[$box yMax] + 1000}]
  $buffer setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Scan flops by clock
# ----------------------------------------------------------------------------

set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set source [clock_source [$inst findITerm CLK]]
  lassign [center $inst] x y
  if {$source eq $CORE_CLOCK_PORT} {
    lappend core_flops [list $inst $x $y]
  } elseif {$source eq $RING_CLOCK_PORT} {
    lappend ring_flops [list $inst $x $y]
  } else {
    error "[$inst getName] is clocked from '$source', neither $CORE_CLOCK_PORT nor $RING_CLOCK_PORT"
  }
}
if {[llength $core_flops] < $CORE_CHAINS || [llength $ring_flops] == 0} {
  error "[llength $core_flops] core and [llength $ring_flops] ring scan flops"
}

# ----------------------------------------------------------------------------
# Core segments
# ----------------------------------------------------------------------------

# The top's core flops are cut into one horizontal band a chain, by height.
# Each segment runs east along the lower half of its band and back west
# along the upper half, so it ends on the side of the first tile.
#
# The reset flop of each band nearest the chain's output port is kept back
# to close the chain after the last tile. A tile's chain ends on a
# negative-level latch, whose half-cycle path could not reach the port
# within the scan output budget at the functional period.
set core_flops [lsort -integer -index 2 $core_flops]
set count [llength $core_flops]
set segments {}
set tails {}
for {set c 0} {$c < $CORE_CHAINS} {incr c} {
  set band [lrange $core_flops [expr {$c * $count / $CORE_CHAINS}] [expr {($c + 1) * $count / $CORE_CHAINS - 1}]]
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
  lappend tails [lindex $nearest 0]
  set band [lsearch -all -inline -not -exact $band $nearest]
  set half [expr {[llength $band] / 2}]
  set out  [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]]
  set back [lsort -integer -decreasing -index 1 [lrange $band $half end]]
  lappend segments [lmap flop [concat $out $back] {lindex $flop 0}]
}

# Ring chain
# Nearest neighbour from the chain's input port
set bpin [lindex [[$block findBTerm "$SCAN_IN_PORT\[$RING_CHAIN\]"] getBPins] 0]
set x [[$bpin getBBox] xMin]
set y [[$bpin getBBox] yMin]
set ring_chain {}
set left $ring_flops
while {[llength $left] > 0} {
  set best 0
  set best_distance 1e18
  for {set i 0} {$i < [llength $left]} {incr i} {
    lassign [lindex $left $i] - fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$distance < $best_distance} {
      set best $i
      set best_distance $distance
    }
  }
  lassign [lindex $left $best] inst x y
  lappend ring_chain $inst
  set left [lreplace $left $best $best]
}

# ----------------------------------------------------------------------------
# Tiles in chain order
# ----------------------------------------------------------------------------

set tile_order {}
foreach key $TILE_CHAIN_ORDER {
  lassign [split $key ,] row column
  set inst [$block findInst "u_tile_r${row}_c${column}"]
  if {$inst eq "NULL"} {
    error "no tile at row $row, column $column"
  }
  lappend tile_order $inst
}

# The net of a tile's scan output, made if the netlist leaves it open
proc tile_output_net {tile chain} {
  set iterm [$tile findITerm "$::SCAN_OUT_PORT\[$chain\]"]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$tile getName]_scan_out_$chain"]
    $iterm connect $net
  }
  return $net
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

set lockup_master [[ord::get_db] findMaster $LOCKUP_CELL]
set chain_list [open $RESULTS_DIR/reports/scan_chains.txt w]

proc stitch_flops {flops previous} {
  foreach flop $flops {
    reconnect [$flop findITerm SI] $previous
    set previous [[$flop findITerm QN] getNet]
  }
  return $previous
}

for {set c 0} {$c < $CORE_CHAINS} {incr c} {
  set segment [lindex $segments $c]
  set previous [stitch_flops $segment [scan_source "$SCAN_IN_PORT\[$c\]"]]

  # The top's segment hands over to the first tile through a negative-level
  # latch, which holds its bit for half a cycle against the later clock
  # inside the tile.
  set tail [lindex $segment end]
  set lockup [odb::dbInst_create $block $lockup_master "scan_lockup_$c"]
  [$lockup findITerm CLK] connect [[$tail findITerm CLK] getNet]
  [$lockup findITerm D] connect $previous
  set previous [odb::dbNet_create $block "scan_lockup_${c}_q"]
  [$lockup findITerm Q] connect $previous
  lassign [center $tail] x y
  $lockup setLocation $x $y
  $lockup setPlacementStatus PLACED

  # Each tile's chain ends in a lockup latch of its own
  foreach tile $tile_order {
    reconnect [$tile findITerm "$SCAN_IN_PORT\[$c\]"] $previous
    set previous [tile_output_net $tile $c]
  }
  set tail [lindex $tails $c]
  set previous [stitch_flops [list $tail] $previous]
  join_output $previous [scan_sink "$SCAN_OUT_PORT\[$c\]"]

  puts $chain_list "chain $c"
  foreach flop $segment {
    puts $chain_list "  [$flop getName]"
  }
  puts $chain_list "  [$lockup getName] (lockup)"
  foreach tile $tile_order {
    puts $chain_list "  [$tile getName] chain $c"
  }
  puts $chain_list "  [$tail getName]"
}

set previous [stitch_flops $ring_chain [scan_source "$SCAN_IN_PORT\[$RING_CHAIN\]"]]
join_output $previous [scan_sink "$SCAN_OUT_PORT\[$RING_CHAIN\]"]
puts $chain_list "chain $RING_CHAIN"
foreach flop $ring_chain {
  puts $chain_list "  [$flop getName]"
}
close $chain_list

global_connect

# ----------------------------------------------------------------------------
# Enable tree
# ----------------------------------------------------------------------------

# The functional mode holds scan_en constant, and repair leaves a constant
# net alone. The case is lifted while repair builds the enable's tree
# against the load of every scan flop, clock gate and tile.
estimate_parasitics -placement
unset_case_analysis [get_ports $SCAN_ENABLE_PORT]
repair_design
set_case_analysis 0 [get_ports $SCAN_ENABLE_PORT]

# The port buffers are kept through the later repairs, which would
# otherwise take one out where its path has slack and leave the port on
# logic.
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[is_buffer [$iterm getInst]]} {
      lappend port_buffers [$iterm getInst]
    }
  }
}
set_dont_touch $port_buffers

set scan_buffers 0
set widest 0
set pending [list [port_net $SCAN_ENABLE_PORT]]
set levels 0
while {[llength $pending] > 0} {
  incr levels
  set next {}
  foreach net $pending {
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      if {[is_buffer $inst] || [string match INV* [[$inst getMaster] getName]]} {
        incr scan_buffers
        lappend next [[$inst findITerm Y] getNet]
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  set pending $next
}

# ----------------------------------------------------------------------------
# Chain report
# ----------------------------------------------------------------------------

# Tile chain lengths come from the tile's own stitch report.
set tile_lengths {}
if {[info exists ::env(TILE_SCAN_REPORT)] && [file exists $::env(TILE_SCAN_REPORT)]} {
  set in [open $::env(TILE_SCAN_REPORT)]
  foreach line [split [read $in] \n] {
    if {[regexp {^\s*([0-9]+)\s+([0-9]+)\s} $line -> chain flops]} {
      dict set tile_lengths $chain $flops
    }
  }
  close $in
}

set report [open $RESULTS_DIR/reports/scan_stitch.rpt w]
set order [lmap tile $tile_order {string map {u_tile_ ""} [$tile getName]}]
puts $report "Scan chains of $DESIGN_NAME"
puts $report ""
puts $report "Tile order of every core chain: [join $order {, }]"
puts $report "Each core chain: scan_in, top segment, lockup latch, eight tile chains, one top flop, scan_out"
puts $report ""
puts $report [format "%-6s %-9s %8s %10s %10s %8s" chain clock top "tile chain" "8 tiles" length]
set longest 0
for {set c 0} {$c < $CORE_CHAINS} {incr c} {
  set top [expr {[llength [lindex $segments $c]] + 1}]
  if {[dict exists $tile_lengths $c]} {
    set tile [dict get $tile_lengths $c]
    set length [expr {$top + [llength $tile_order] * $tile}]
    set longest [expr {max($longest, $length)}]
    puts $report [format "%-6d %-9s %8d %10d %10d %8d" $c $CORE_CLOCK_PORT $top $tile [expr {[llength $tile_order] * $tile}] $length]
  } else {
    puts $report [format "%-6d %-9s %8d %10s %10s %8s" $c $CORE_CLOCK_PORT $top - - -]
  }
}
puts $report [format "%-6d %-9s %8d %10s %10s %8d" $RING_CHAIN $RING_CLOCK_PORT [llength $ring_chain] - - [llength $ring_chain]]
puts $report ""
puts $report [format "%-44s %6d" "top core flops in chains" [llength $core_flops]]
puts $report [format "%-44s %6d" "top ring flops in chains" [llength $ring_flops]]
puts $report [format "%-44s %6d" "lockup latches at the top" $CORE_CHAINS]
puts $report [format "%-44s %6d" "longest chain, shift cycles" $longest]
puts $report [format "%-44s %6d" "scan_en buffers" $scan_buffers]
puts $report [format "%-44s %6d" "scan_en tree levels, port to pins" $levels]
puts $report [format "%-44s %6d" "scan_en widest fanout" $widest]
puts $report [format "%-44s %6d" "port buffers kept through repair" [llength $port_buffers]]
close $report
puts [read [open $RESULTS_DIR/reports/scan_stitch.rpt]]

write_db $RESULTS_DIR/5_1_stitch.odb
