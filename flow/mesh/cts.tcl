# ============================================================================
# cts.tcl
# Clock trunk, register trees, balance and repair after the tree
# ============================================================================

source [file join [file dirname [info script]] timing.tcl]
open_timing $RESULTS_DIR/5_2_detail.odb $TIMING_CORNERS

set block [ord::get_db_block]
set trunk_cells {}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# A buffer of the trunk at a place in microns, driven by a net; returns the
# net that it drives.
proc trunk_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  lappend ::trunk_cells $inst
  return $output
}

# Holds a flank buffer on the free stretch of a row nearest to where it was
# put, so that legalization moves the cells in its way and not the buffer:
# the buffer then stays in its flank gap, beside the gap's straps of both
# supply nets.
proc hold_in_row {inst} {
  set block [ord::get_db_block]
  set master [$inst getMaster]
  set width [$master getWidth]
  lassign [$inst getLocation] x y
  set reach [ord::microns_to_dbu $::FLANK_BUFFER_REACH]
  set fixed {}
  foreach other [$block getInsts] {
    if {[$other getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
      continue
    }
    set obox [$other getBBox]
    if {abs([$obox yMin] - $y) <= 2 * $reach} {
      lappend fixed [list [$obox xMin] [$obox yMin] [$obox xMax] [$obox yMax]]
    }
  }
  set best {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set dy [expr {abs([$box yMin] - $y)}]
    if {$dy > $reach} {
      continue
    }
    # Fixed cells of the row cut it into free stretches.
    set taken {}
    foreach obox $fixed {
      lassign $obox ox0 oy0 ox1 oy1
      if {$oy1 <= [$box yMin] || $oy0 >= [$box yMax] || $ox1 <= [$box xMin] || $ox0 >= [$box xMax]} {
        continue
      }
      lappend taken [list $ox0 $ox1]
    }
    set start [$box xMin]
    foreach span [concat [lsort -integer -index 0 $taken] [list [list [$box xMax] [$box xMax]]]] {
      lassign $span taken_min taken_max
      set low $start
      set high [expr {$taken_min - $width}]
      if {$high >= $low} {
        set site [[$row getSite] getWidth]
        set place [expr {min(max($x, $low), $high)}]
        set place [expr {[$box xMin] + (($place - [$box xMin]) / $site) * $site}]
        if {$place < $low} {
          incr place $site
        }
        if {$place <= $high} {
          set cost [expr {abs($place - $x) + $dy}]
          if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $place [$box yMin] [$row getOrient]]
          }
        }
      }
      set start [expr {max($start, $taken_max)}]
    }
  }
  if {$best eq ""} {
    error "no free row stretch for [$inst getName] within $::FLANK_BUFFER_REACH um"
  }
  lassign $best cost place_x place_y orient
  $inst setOrient $orient
  $inst setLocation $place_x $place_y
  $inst setPlacementStatus FIRM
}

# A straight run of trunk buffers, with repeaters so that no wire is longer
# than the trunk segment; returns the net at its far end.
proc trunk_run {name x y0 y1 input} {
  set steps [expr {max(1, int(ceil(abs($y1 - $y0) / $::TRUNK_SEGMENT)))}]
  set net $input
  for {set step 1} {$step <= $steps} {incr step} {
    set y [expr {$y0 + ($y1 - $y0) * $step / $steps}]
    set suffix [expr {$step == $steps ? "" : "_repeater_$step"}]
    set net [trunk_buffer "$name$suffix" $::TRUNK_CELL $x $y $net]
  }
  return $net
}

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------

set clock_net [[$block findBTerm $CORE_CLOCK_PORT] getNet]
set tiles [dict create]
set srams [dict create]
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {$master eq $TILE_MASTER} {
    regexp $TILE_NAME_PATTERN [$inst getName] -> row column
    dict set tiles $row,$column $iterm
  } elseif {$master eq $SRAM_MASTER} {
    regexp $SRAM_NAME_PATTERN [$inst getName] -> row column parity
    dict lappend srams $row,$column $iterm
  }
}
if {[dict size $tiles] != $TILE_ROWS * $TILE_COLUMNS || [dict size $srams] != $TILE_ROWS * $TILE_COLUMNS} {
  error "the core clock reaches [dict size $tiles] tiles and [dict size $srams] SRAM pairs"
}

# The SRAMs and tiles come off the clock net while the register trees are
# built, so that the tree builder never puts them on a tree of its own.
foreach iterm [concat [dict values $tiles] {*}[dict values $srams]] {
  $iterm disconnect
}

# ----------------------------------------------------------------------------
# Register trees
# ----------------------------------------------------------------------------

# The top's registers and the ring clock get the tree builder's own trees,
# which balance the branches behind the clock gates. The skew bound and the
# copies of clock gates go through the tool's own options.
set_wire_rc -clock -layer M5
clock_tree_synthesis \
  -buf_list $CLOCK_TREE_CELLS \
  -root_buf $CLOCK_ROOT_CELL \
  {*}[tree_options $CLOCK_MAX_SKEW $CLOCK_COPY_GATES]

# The core tree's first cells, which the trunk takes over below
set clock_net [[$block findBTerm $CORE_CLOCK_PORT] getNet]
set tree_roots [$clock_net getITerms]

# The top's chain segments are regrouped along the leaves of their tree.
source [file join [file dirname [info script]] .. scan_order.tcl]
set lockups {}
for {set c 0} {$c < $CORE_CHAINS} {incr c} {
  lappend lockups "scan_lockup_$c"
}
lassign [regroup_chains $lockups] links_before links_after

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------

# Spine in the middle of the central channel, taps at the height of each
# row's tile clock pins
set row_y {}
set spine_x 0.0
for {set row 0} {$row < $TILE_ROWS} {incr row} {
  lassign [pin_center [dict get $tiles $row,0]] west_x west_y
  lassign [pin_center [dict get $tiles $row,1]] east_x east_y
  lappend row_y [expr {($west_y + $east_y) / 2}]
  set spine_x [expr {$spine_x + ($west_x + $east_x) / 2 / $TILE_ROWS}]
}

# H of taps: each node drives the two halves of its rows from the middle
# of their taps, so every tap lies at the same wire length from the root.
proc h_node {name rows input} {
  global row_y spine_x tap_nets tap_inputs
  set ys [lmap row $rows {lindex $row_y $row}]
  set middle [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]
  set net [trunk_buffer $name $::TRUNK_CELL $spine_x $middle $input]
  if {[llength $rows] == 1} {
    dict set tap_nets [lindex $rows 0] $net
    dict set tap_inputs [lindex $rows 0] $input
    return
  }
  set half [expr {[llength $rows] / 2}]
  h_node "${name}_0" [lrange $rows 0 [expr {$half - 1}]] $net
  h_node "${name}_1" [lrange $rows $half end] $net
}

set pin [lindex [[$block findBTerm $CORE_CLOCK_PORT] getBPins] 0]
set pin_x [microns [expr {([[$pin getBBox] xMin] + [[$pin getBBox] xMax]) / 2}]]
set root_y [expr {[microns [[$block getCoreArea] yMin]] + 1.0}]
set all_rows {}
for {set row 0} {$row < $TILE_ROWS} {incr row} {
  lappend all_rows $row
}
set centre_y [expr {([tcl::mathfunc::max {*}$row_y] + [tcl::mathfunc::min {*}$row_y]) / 2}]
set spine_y [expr {$centre_y - $TRUNK_SEGMENT}]

set root_net [trunk_buffer clk_trunk_root $TRUNK_CELL $pin_x $root_y $clock_net]
set spine_net [trunk_run clk_trunk_spine $spine_x $root_y $spine_y $root_net]
set tap_nets [dict create]
set tap_inputs [dict create]
h_node clk_trunk_node $all_rows $spine_net

# SRAM branches
# A branch cell at each tap drives the row channel to both flanks, where a
# cell in the flank gap drives the pair's two clock pins. The branch takes
# the tap's input, one level up the trunk, so that the SRAMs can be
# clocked ahead of the tiles.
set branch_inputs [dict create]
set sram_nets [dict create]
dict for {row tap} $tap_nets {
  set tap_y [lindex $row_y $row]
  set branch_net [trunk_buffer "clk_branch_r$row" $BRANCH_CELL $spine_x [expr {$tap_y - 1.0}] [dict get $tap_inputs $row]]
  for {set column 0} {$column < $TILE_COLUMNS} {incr column} {
    set pins [dict get $srams $row,$column]
    set xs [lmap iterm $pins {lindex [pin_center $iterm] 0}]
    set ys [lmap iterm $pins {lindex [pin_center $iterm] 1}]
    set x [expr {[lindex $xs 0] + ($column == 0 ? $FLANK_BUFFER_INSET : -$FLANK_BUFFER_INSET)}]
    set y [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]
    dict set sram_nets $row,$column [trunk_buffer "clk_sram_r${row}_c${column}" $SRAM_CLOCK_CELL $x $y $branch_net]
    hold_in_row [lindex $trunk_cells end]
    dict set branch_inputs $row,$column [[lindex $trunk_cells end] findITerm A]
  }
}

# Top registers
# The top's tree leaves the spine below the H, early enough that delay
# cells can bring it to the tiles' registers, and shares the root and the
# spine with them.
set top_net [trunk_buffer clk_top_start $BRANCH_CELL $spine_x [expr {$spine_y - 2.0}] $spine_net]
set top_input [[lindex $trunk_cells end] findITerm A]
foreach iterm $tree_roots {
  $iterm disconnect
  $iterm connect $top_net
}

# Macros on the trunk
dict for {key iterm} $tiles {
  lassign [split $key ,] row column
  $iterm connect [dict get $tap_nets $row]
}
dict for {key pins} $srams {
  foreach iterm $pins {
    $iterm connect [dict get $sram_nets $key]
  }
}

detailed_placement
foreach inst $trunk_cells {
  $inst setPlacementStatus FIRM
}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------

set tile_slew [mean_slew [dict values $tiles]]
set tile_tree [tile_tree $tile_slew]
set tile_pin [arrival [dict values $tiles]]
set target [expr {$tile_pin + $tile_tree}]
puts [format "tile clock pins %.1f ps at %.1f ps slew, tile tree %.1f ps, target %.1f ps" $tile_pin $tile_slew $tile_tree $target]

# Delay cells go in front of a branch's cell until its sinks lead the
# target by no more than the branch allows; each pass inserts one cell on
# every branch still early. The SRAMs may lead by more than the top's
# registers, because their clock is scheduled early.
set branches [dict create]
dict for {key input} $branch_inputs {
  lassign [split $key ,] row column
  dict set branches sram_r${row}_c${column} [list $input [dict get $srams $key] $SRAM_CLOCK_LEAD_MAX]
}
set registers [register_clock_pins]
dict set branches top [list $top_input $registers $CLOCK_BALANCE_TOLERANCE]
set delay_cells 0
for {set pass 0} {$pass < 40} {incr pass} {
  set short 0
  dict for {name branch} $branches {
    lassign $branch input sinks allowed_lead
    if {$target - [arrival $sinks] <= $allowed_lead} {
      continue
    }
    incr short
    lassign [pin_center $input] x y
    lappend trunk_cells [insert_buffer -buffer_cell $CLOCK_DELAY_CELL \
      -load_pins [list [[$input getInst] getName]/[[$input getMTerm] getName]] \
      -location [list $x $y] -buffer_name clk_delay_$name -net_name clk_delay_$name]
    incr delay_cells
  }
  if {$short == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}

# A branch cannot be made faster here, so an SRAM pair that leads by less
# than the request paths need stops the stage.
dict for {key pins} $srams {
  set lead [expr {$target - [arrival $pins]}]
  if {$lead < $SRAM_CLOCK_LEAD_MIN} {
    error [format "SRAM pair %s leads the tile registers by %.1f ps, less than %.1f ps" $key $lead $SRAM_CLOCK_LEAD_MIN]
  }
}

# Repair must keep the trunk and its delay cells as they are.
set_dont_touch $trunk_cells

# ----------------------------------------------------------------------------
# Clock report
# ----------------------------------------------------------------------------

set lines [list "Late clock arrival at the slow corner, derated, in ps"]
lappend lines [format "  %-36s %8.1f" "tile clock pins, mean" $tile_pin]
lappend lines [format "  %-36s %8.1f" "tile clock pin slew, mean" $tile_slew]
lappend lines [format "  %-36s %8.1f" "tile tree, from its view" $tile_tree]
lappend lines [format "  %-36s %8.1f" "tile registers (target)" $target]
for {set row 0} {$row < $TILE_ROWS} {incr row} {
  for {set column 0} {$column < $TILE_COLUMNS} {incr column} {
    lappend lines [format "  %-36s %8.1f" "tile r$row c$column clock pin" [arrival [list [dict get $tiles $row,$column]]]]
  }
}
dict for {key pins} $srams {
  lassign [split $key ,] row column
  lappend lines [format "  %-36s %8.1f, lead %5.1f" "SRAM pair r$row c$column" [arrival $pins] [expr {$target - [arrival $pins]}]]
}
set late 0.0
set early 1e9
foreach iterm $registers {
  set time [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
  set late [expr {max($late, $time)}]
  set early [expr {min($early, $time)}]
}
lappend lines [format "  %-36s %8.1f" "top registers, mean" [arrival $registers]]
lappend lines [format "  %-36s %8.1f" "top registers, earliest" $early]
lappend lines [format "  %-36s %8.1f" "top registers, latest" $late]
lappend lines [format "  %-36s %8s" "chain links between clock leaves" "$links_before to $links_after"]
lappend lines [format "  %-36s %8d" "delay cells" $delay_cells]
lappend lines [format "  %-36s %8d" "trunk cells with delay cells" [llength $trunk_cells]]
set report [join $lines \n]
puts $report

# ----------------------------------------------------------------------------
# Repair after the tree
# ----------------------------------------------------------------------------

read_constraints
estimate_parasitics -placement
set before [slack_table "Slack after the tree, before repair"]
puts $before

repair_design
repair_timing -setup -setup_margin $SETUP_SLACK_MARGIN
repair_timing -hold -hold_margin $HOLD_SLACK_MARGIN
detailed_placement
check_placement -verbose
estimate_parasitics -placement
set after [slack_table "Slack after repair"]
puts $after

set out [open $RESULTS_DIR/reports/cts.rpt w]
puts $out $report
puts $out ""
puts $out $before
puts $out ""
puts $out $after
close $out
report_clock_latency > $RESULTS_DIR/reports/cts_latency.rpt
report_checks -path_delay max -group_path_count 10 > $RESULTS_DIR/reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 10 > $RESULTS_DIR/reports/cts_hold.rpt

write_db $RESULTS_DIR/6_cts.odb
