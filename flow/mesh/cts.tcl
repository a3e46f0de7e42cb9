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

# The root drives the spine alone; the top's own sinks are taken off it
# below.
set top_sinks [$clock_net getITerms]
foreach iterm $top_sinks {
  $iterm disconnect
}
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

# ----------------------------------------------------------------------------
# Strip branch
# ----------------------------------------------------------------------------

# Every register and clock gate of the top stands in the south strip. The
# strip's branch leaves the H at its centre node, the last point that all
# eight tiles share, drops down the central channel to the strip and
# splits there into a west and an east side. On each side one cell drives
# the ungated registers, one the ungated registers that take tile outputs,
# and one for each unit the unit's clock gates there; every register
# hangs on a leaf buffer of at most CLOCK_LEAF_SINKS registers. The
# branches are balanced apart, each to its own aim.
set array_bottom [tcl::mathfunc::min {*}[lmap iterm [dict values $tiles] {[[$iterm getInst] getBBox] yMin}]]
set strip_y [microns [expr {([[$block getCoreArea] yMin] + $array_bottom) / 2}]]

# Registers that take tile outputs
# The fanout of the tiles' output pins, through combinational arcs only,
# ends at the data pins of the registers that capture them. The scan
# outputs are left out: the chain's last top registers take them in shift
# only, behind the lockup latch that ends each tile's segment.
set tile_outputs {}
foreach iterm [dict values $tiles] {
  foreach pin [[$iterm getInst] getITerms] {
    if {[$pin isOutputSignal] && ![string match $SCAN_OUT_PORT* [[$pin getMTerm] getName]]} {
      lappend tile_outputs [sta::db_to_sta_pin $pin]
    }
  }
}
set takers [dict create]
foreach pin [get_fanout -from $tile_outputs -endpoints_only] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm ne "NULL"} {
    dict set takers [[$iterm getInst] getName] 1
  }
}

# Sinks by side, and the clock gates with the registers of each. Ungated
# registers that take tile outputs are kept apart from the side's other
# ungated registers.
set gates {}
set gate_sinks [dict create]
set side_sinks [dict create west {} east {}]
set side_takers [dict create west {} east {}]
set side_gates [dict create west {} east {}]
foreach iterm $top_sinks {
  set inst [$iterm getInst]
  if {![string match $CLOCK_GATE_MASTERS [[$inst getMaster] getName]]} {
    lassign [pin_center $iterm] x y
    set side [expr {$x < $spine_x ? "west" : "east"}]
    if {[dict exists $takers [$inst getName]]} {
      dict lappend side_takers $side $iterm
    } else {
      dict lappend side_sinks $side $iterm
    }
    continue
  }

  # Each gate stands at the centre of its registers.
  set gated {}
  foreach load [[[$inst findITerm $CLOCK_GATE_OUTPUT] getNet] getITerms] {
    if {[$load getInst] ne $inst} {
      lappend gated $load
    }
  }
  set xs [lmap load $gated {lindex [pin_center $load] 0}]
  set ys [lmap load $gated {lindex [pin_center $load] 1}]
  set gate_x [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}]
  set gate_y [expr {([tcl::mathop::+ {*}$ys]) / [llength $ys]}]
  $inst setLocation [ord::microns_to_dbu $gate_x] [ord::microns_to_dbu $gate_y]
  set side [expr {$gate_x < $spine_x ? "west" : "east"}]
  lappend gates $inst
  dict set gate_sinks [$inst getName] $gated
  dict lappend side_gates $side $iterm
  puts [format "%s at %.1f %.1f um, %d registers, %s side" [$inst getName] $gate_x $gate_y [llength $gated] $side]
}

# Strip tap and branch cells
# The strip tap hangs on the spine's last net, beside the cell that drives
# it, so that the H's centre net carries the two half nodes alone. Hung on
# the centre net, 2 um below the southern node, it put the southern tile
# rows 5 ps after the northern ones at FF (r040), and on the southern
# half's node 6 to 8 ps (r036). It drives eight branch cells in the strip:
# on each side one for the side's ungated registers, one for its takers of
# tile outputs and a gates cell for each unit's gates there, each at the
# middle of what it drives. A strip cell and side cells between them made
# the branches later and no closer (r037).
set spine_driver [[$spine_net getFirstOutput] getInst]
set strip_tap_y [expr {[lindex [pin_center [$spine_driver findITerm Y]] 1] - 2.0}]
set strip_net [trunk_buffer clk_strip_tap $TRUNK_CELL $spine_x $strip_tap_y $spine_net]
set strip_branches [dict create]
set gate_branch [dict create]
foreach side {west east} {
  set sinks [dict get $side_sinks $side]
  set units [dict create]
  foreach iterm [dict get $side_gates $side] {
    dict lappend units [lindex [split [[$iterm getInst] getName] .] 0] $iterm
  }
  set xs [lmap iterm $sinks {lindex [pin_center $iterm] 0}]
  set registers_x [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}]
  set net [trunk_buffer clk_strip_${side}_registers $BRANCH_CELL $registers_x $strip_y $strip_net]
  foreach iterm $sinks {
    $iterm connect $net
  }
  dict set strip_branches strip_${side}_registers [list [[lindex $trunk_cells end] findITerm A] $net $sinks]
  puts [format "strip %s side, ungated registers cell at %.1f um: %d sinks" $side $registers_x [llength $sinks]]

  # Takers of tile outputs on this side
  set sinks [dict get $side_takers $side]
  if {[llength $sinks] > 0} {
    set xs [lmap iterm $sinks {lindex [pin_center $iterm] 0}]
    set takers_x [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}]
    set net [trunk_buffer clk_strip_${side}_takers $BRANCH_CELL $takers_x $strip_y $strip_net]
    foreach iterm $sinks {
      $iterm connect $net
    }
    dict set strip_branches strip_${side}_takers [list [[lindex $trunk_cells end] findITerm A] $net $sinks]
    puts [format "strip %s side, takers cell at %.1f um: %d sinks" $side $takers_x [llength $sinks]]
  }

  # Gates of each unit on this side
  dict for {unit clock_pins} $units {
    set gates_x [expr {([tcl::mathop::+ {*}[lmap iterm $clock_pins {lindex [pin_center $iterm] 0}]]) / [llength $clock_pins]}]
    set name [string map {u_ {}} $unit]
    set net [trunk_buffer clk_strip_${side}_$name $BRANCH_CELL $gates_x $strip_y $strip_net]
    set gated {}
    foreach iterm $clock_pins {
      $iterm connect $net
      lappend gated {*}[dict get $gate_sinks [[$iterm getInst] getName]]
      dict set gate_branch [[$iterm getInst] getName] strip_${side}_$name
    }
    dict set strip_branches strip_${side}_$name [list [[lindex $trunk_cells end] findITerm A] $net $gated]
    puts [format "strip %s %s gates cell at %.1f um: %d gates, %d registers" $side $name $gates_x [llength $clock_pins] [llength $gated]]
  }
}

# ----------------------------------------------------------------------------
# Leaves
# ----------------------------------------------------------------------------

# Ungated leaves
# The strip is a band 12 um tall, so the registers of each ungated branch
# are taken in order of x, in even runs of at most CLOCK_LEAF_SINKS, and
# each run gets one leaf buffer at its centre, driven by the branch cell.
set leaf_count 0
set ungated_branches [concat [dict keys $strip_branches *_registers] [dict keys $strip_branches *_takers]]
foreach name $ungated_branches {
  set sinks [lindex [dict get $strip_branches $name] 2]
  set ordered [lsort -real -index 1 [lmap iterm $sinks {list $iterm {*}[pin_center $iterm]}]]
  set runs [expr {int(ceil([llength $ordered] / double($CLOCK_LEAF_SINKS)))}]
  set size [expr {int(ceil([llength $ordered] / double($runs)))}]
  for {set first 0} {$first < [llength $ordered]} {incr first $size} {
    set run [lrange $ordered $first [expr {$first + $size - 1}]]
    set x [expr {([tcl::mathop::+ {*}[lmap entry $run {lindex $entry 1}]]) / [llength $run]}]
    set y [expr {([tcl::mathop::+ {*}[lmap entry $run {lindex $entry 2}]]) / [llength $run]}]
    set loads [lmap entry $run {expr {"[[[lindex $entry 0] getInst] getName]/[[[lindex $entry 0] getMTerm] getName]"}}]
    lappend trunk_cells [insert_buffer -buffer_cell $CLOCK_LEAF_CELL -load_pins $loads -location [list $x $y] \
      -buffer_name clk_leaf_$leaf_count -net_name clk_leaf_$leaf_count]
    incr leaf_count
  }
}
puts "ungated leaves: $leaf_count"

# Gate leaves
# Each gate drives its registers through leaf buffers beside them, since
# a gate's own output misses the clock slew limit on 32 registers. A leaf
# takes at most CLOCK_LEAF_SINKS registers, in runs by x: one leaf on a
# packer half's 64 registers put 704 clock pins over the 60 ps limit at TT
# (r039).
set gate_leaves [dict create]
foreach inst $gates {
  set sinks [dict get $gate_sinks [$inst getName]]
  set ordered [lsort -real -index 1 [lmap iterm $sinks {list $iterm {*}[pin_center $iterm]}]]
  set runs [expr {int(ceil([llength $ordered] / double($CLOCK_LEAF_SINKS)))}]
  set size [expr {int(ceil([llength $ordered] / double($runs)))}]
  for {set first 0} {$first < [llength $ordered]} {incr first $size} {
    set run [lrange $ordered $first [expr {$first + $size - 1}]]
    set x [expr {([tcl::mathop::+ {*}[lmap entry $run {lindex $entry 1}]]) / [llength $run]}]
    set y [expr {([tcl::mathop::+ {*}[lmap entry $run {lindex $entry 2}]]) / [llength $run]}]
    set loads [lmap entry $run {expr {"[[[lindex $entry 0] getInst] getName]/[[[lindex $entry 0] getMTerm] getName]"}}]
    set leaf [insert_buffer -buffer_cell $CLOCK_LEAF_CELL -load_pins $loads -location [list $x $y] \
      -buffer_name clk_leaf_$leaf_count -net_name clk_leaf_$leaf_count]
    lappend trunk_cells $leaf
    dict lappend gate_leaves [$inst getName] $leaf
    incr leaf_count
  }
}

# The tree builder buffers the ring clock alone.
set_wire_rc -clock -layer M5
clock_tree_synthesis \
  -clk_nets [list [[[$block findBTerm $RING_CLOCK_PORT] getNet] getName]] \
  -buf_list $CLOCK_TREE_CELLS \
  -root_buf $CLOCK_ROOT_CELL \
  {*}[tree_options $CLOCK_MAX_SKEW 0]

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
set target [expr {$tile_pin + $tile_tree - $TILE_MEAN_BELOW_LATEST + $STRIP_ESTIMATE_MARGIN}]

# The SRAM pairs' lead window counts from the tile's latest register, as
# the view gives it.
set sram_target [expr {$tile_pin + $tile_tree}]
puts [format "tile clock pins %.1f ps at %.1f ps slew, tile tree %.1f ps, target %.1f ps" $tile_pin $tile_slew $tile_tree $target]

# Delay cells go in front of a branch's cell until its sinks lead the
# target by no more than the branch allows; each pass inserts one cell on
# every branch still early. The SRAMs may lead by more than the top's
# registers, because their clock is scheduled early.
set branches [dict create]
dict for {key input} $branch_inputs {
  lassign [split $key ,] row column
  dict set branches sram_r${row}_c${column} [list $input [dict get $srams $key] $SRAM_CLOCK_LEAD_MAX $sram_target]
}
set registers [register_clock_pins]
dict for {name branch} $strip_branches {
  lassign $branch input net sinks
  if {[string match *_registers $name]} {
    set reference $target
  } elseif {[string match *_takers $name]} {
    set reference [expr {$target - $CLOCK_TAKER_LEAD}]
  } else {
    set reference [expr {$target - $CLOCK_GATED_LEAD}]
  }
  dict set branches $name [list $input $sinks $CLOCK_BALANCE_TOLERANCE $reference]
}
proc delay_cell {input name} {
  lassign [pin_center $input] x y
  lappend ::trunk_cells [insert_buffer -buffer_cell $::CLOCK_DELAY_CELL \
    -load_pins [list [[$input getInst] getName]/[[$input getMTerm] getName]] \
    -location [list $x $y] -buffer_name clk_delay_$name -net_name clk_delay_$name]
}

# The delay cell that drives a pin takes whichever trim cell brings a set
# of sinks closest to the target.
proc trim_delay {input sinks {reference ""}} {
  if {$reference eq ""} {
    set reference $::target
  }
  set last [[[$input getNet] getFirstOutput] getInst]
  set best {}
  foreach master $::CLOCK_TRIM_CELLS {
    replace_cell [$last getName] $master
    estimate_parasitics -placement
    set offset [expr {[arrival $sinks] - $reference}]
    if {$best eq "" || abs($offset) < abs([lindex $best 1])} {
      set best [list $master $offset]
    }
  }
  replace_cell [$last getName] [lindex $best 0]
  puts [format "%s to %s, %+.1f ps from its aim" [$last getName] {*}$best]
  return $best
}

# Takes a delay cell out of its line again.
proc remove_delay_cell {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  # By name, since the list's handles and the net's need not be equal strings
  set name [$inst getName]
  set kept {}
  foreach cell $::trunk_cells {
    if {[$cell getName] ne $name} {
      lappend kept $cell
    }
  }
  set ::trunk_cells $kept
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Strip delay line
# The strip's delay comes first, in front of the strip tap, until the
# latest of its branches reaches the target, so that most of it is shared
# by every register of the top.
set strip_input [[$block findInst clk_strip_tap] findITerm A]
set strip_cells 0
for {set pass 0} {$pass < 20} {incr pass} {
  set latest {}
  dict for {name branch} $strip_branches {
    set sinks [lindex $branch 2]
    if {$latest eq "" || [arrival $sinks] > [arrival $latest]} {
      set latest $sinks
    }
  }
  if {$target - [arrival $latest] <= $CLOCK_BALANCE_TOLERANCE} {
    break
  }
  delay_cell $strip_input strip
  incr strip_cells
  detailed_placement
  estimate_parasitics -placement
}
set strip_trim [expr {$strip_cells > 0 ? [lindex [trim_delay $strip_input $latest] 0] : "none"}]
detailed_placement
estimate_parasitics -placement

set delay_cells $strip_cells
set before_last [dict create]
for {set pass 0} {$pass < 40} {incr pass} {
  set short 0
  dict for {name branch} $branches {
    lassign $branch input sinks allowed_lead reference
    if {$reference - [arrival $sinks] <= $allowed_lead} {
      continue
    }
    incr short
    dict set before_last $name [expr {$reference - [arrival $sinks]}]
    delay_cell $input $name
    incr delay_cells
  }
  if {$short == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}

# Trim
# One delay cell moves a branch by more than the tolerance, so the last
# delay cell of each strip branch is trimmed as well.
set trimmed [dict create]
dict for {name branch} $strip_branches {
  lassign $branch input net sinks
  set last [[[$input getNet] getFirstOutput] getInst]
  if {![string match clk_delay_$name* [$last getName]]} {
    continue
  }
  lassign [trim_delay $input $sinks [lindex [dict get $branches $name] 3]] master offset
  dict set trimmed $name $master

  # A branch that was closer to its aim without its last cell loses it.
  if {abs($offset) > [dict get $before_last $name]} {
    puts [format "%s: %+.1f ps with its last cell, %.1f ps early without it; removed" $name $offset [dict get $before_last $name]]
    remove_delay_cell $last
    dict set trimmed $name removed
  }
}

# A delay cell moves an SRAM pair by more than its lead window. The last
# delay cell of a pair is sized toward the middle of the window, and where
# even its smallest size leaves the pair late, it is taken out and the
# pair's branch cell is sized down instead.
set sram_aim [expr {$sram_target - ($SRAM_CLOCK_LEAD_MIN + $SRAM_CLOCK_LEAD_MAX) / 2.0}]
dict for {key input} $branch_inputs {
  lassign [split $key ,] row column
  set sinks [dict get $srams $key]
  set last [[[$input getNet] getFirstOutput] getInst]
  if {![string match clk_delay_sram_r${row}_c${column}* [$last getName]]} {
    continue
  }
  lassign [trim_delay $input $sinks $sram_aim] master offset
  dict set trimmed sram_r${row}_c${column} $master
  if {$sram_target - [arrival $sinks] >= $SRAM_CLOCK_LEAD_MIN} {
    continue
  }
  remove_delay_cell $last
  estimate_parasitics -placement
  set branch_cell [$input getInst]
  set best {}
  foreach master $SRAM_BRANCH_CELLS {
    replace_cell [$branch_cell getName] $master
    estimate_parasitics -placement
    set offset [expr {[arrival $sinks] - $sram_aim}]
    if {$best eq "" || abs($offset) < abs([lindex $best 1])} {
      set best [list $master $offset]
    }
  }
  replace_cell [$branch_cell getName] [lindex $best 0]
  puts [format "%s: delay cell removed, branch cell to %s, %+.1f ps from its aim" [$branch_cell getName] {*}$best]
  dict set trimmed sram_r${row}_c${column} "branch [lindex $best 0]"
}
detailed_placement
estimate_parasitics -placement

# Gates and their leaves
# Each gate, then its leaves, take the size that brings the gate's
# registers closest to the aim of its gates cell.
set leaf_sizes [dict create]
set gate_cells [dict create]
foreach inst $gates {
  set sinks [dict get $gate_sinks [$inst getName]]
  set leaves [dict get $gate_leaves [$inst getName]]
  set aim [lindex [dict get $branches [dict get $gate_branch [$inst getName]]] 3]
  foreach leaf $leaves {
    $leaf setPlacementStatus PLACED
  }
  set best {}
  foreach master $CLOCK_GATE_CELLS {
    replace_cell [$inst getName] $master
    estimate_parasitics -placement
    set offset [expr {[arrival $sinks] - $aim}]
    if {$best eq "" || abs($offset) < abs([lindex $best 1])} {
      set best [list $master $offset]
    }
  }
  replace_cell [$inst getName] [lindex $best 0]
  dict incr gate_cells [lindex $best 0]
  set best {}
  foreach master $CLOCK_GATE_LEAF_CELLS {
    foreach leaf $leaves {
      replace_cell [$leaf getName] $master
    }
    estimate_parasitics -placement
    set offset [expr {[arrival $sinks] - $aim}]
    if {$best eq "" || abs($offset) < abs([lindex $best 1])} {
      set best [list $master $offset]
    }
  }
  foreach leaf $leaves {
    replace_cell [$leaf getName] [lindex $best 0]
    dict incr leaf_sizes [lindex $best 0]
  }
}
puts "gates by size: $gate_cells, gate leaves by size: $leaf_sizes"
detailed_placement
foreach inst $trunk_cells {
  $inst setPlacementStatus FIRM
}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# The top's chain segments are ordered by the balanced tree: branches
# latest first, then leaves, so that each segment crosses between branches
# as few times as it can and every crossing goes from a later clock to an
# earlier one.
source [file join [file dirname [info script]] .. scan_order.tcl]
set lockups {}
for {set c 0} {$c < $CORE_CHAINS} {incr c} {
  lappend lockups "scan_lockup_$c"
}
set branch_of [dict create]
dict for {name branch} $strip_branches {
  foreach iterm [lindex $branch 2] {
    dict set branch_of [[$iterm getInst] getName] $name
  }
}
set links [order_by_branch $lockups $branch_of $RESULTS_DIR/reports/scan_order.tsv]
set links_before [dict get $links leaves_before]
set links_after [dict get $links leaves_after]
puts "chain links between branches: [dict get $links branches_before] to [dict get $links branches_after], between leaves: $links_before to $links_after"
detailed_placement
estimate_parasitics -placement

# A branch cannot be made faster here, so an SRAM pair that leads by less
# than the request paths need stops the stage.
dict for {key pins} $srams {
  set lead [expr {$sram_target - [arrival $pins]}]
  if {$lead < $SRAM_CLOCK_LEAD_MIN} {
    error [format "SRAM pair %s leads the tile registers by %.1f ps, less than %.1f ps" $key $lead $SRAM_CLOCK_LEAD_MIN]
  }
}

# Repair must keep the trunk and its delay cells as they are.
set_dont_touch $trunk_cells

# ----------------------------------------------------------------------------
# Repair after the tree
# ----------------------------------------------------------------------------

read_constraints
estimate_parasitics -placement
set before [slack_table "Slack after the tree, before repair"]
puts $before

repair_design -slew_margin $SLEW_MARGIN
repair_timing -setup -setup_margin $SETUP_SLACK_MARGIN
repair_timing -hold -hold_margin $HOLD_SLACK_MARGIN -setup_margin $HOLD_SETUP_MARGIN {*}[hold_repair_options]
detailed_placement
check_placement -verbose
estimate_parasitics -placement
set after [slack_table "Slack after repair"]
puts $after

# ----------------------------------------------------------------------------
# Clock report
# ----------------------------------------------------------------------------

# The report reads the stage's final database, after repair and
# legalization have moved the cells.
set lines [list "Late clock arrival at the slow corner, derated, in ps"]
lappend lines [format "  %-36s %8.1f" "tile clock pins, mean" $tile_pin]
lappend lines [format "  %-36s %8.1f" "tile clock pin slew, mean" $tile_slew]
lappend lines [format "  %-36s %8.1f" "tile tree, from its view" $tile_tree]
lappend lines [format "  %-36s %8.1f" "tile registers, latest (SRAM target)" $sram_target]
lappend lines [format "  %-36s %8.1f" "tile registers, mean (target)" $target]
for {set row 0} {$row < $TILE_ROWS} {incr row} {
  for {set column 0} {$column < $TILE_COLUMNS} {incr column} {
    lappend lines [format "  %-36s %8.1f" "tile r$row c$column clock pin" [arrival [list [dict get $tiles $row,$column]]]]
  }
}
dict for {key pins} $srams {
  lassign [split $key ,] row column
  lappend lines [format "  %-36s %8.1f, lead %5.1f" "SRAM pair r$row c$column" [arrival $pins] [expr {$sram_target - [arrival $pins]}]]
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
proc spread_line {label pins} {
  set times [lmap iterm $pins {get_property [sta::db_to_sta_pin $iterm] arrival_max_rise}]
  return [format "  %-36s %8.1f, %.1f to %.1f, %d sinks" $label [arrival $pins] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $pins]]
}
set gated [dict create]
foreach iterm $registers {
  set driver [[[$iterm getNet] getFirstOutput] getInst]
  set gate ""
  for {set depth 0} {$depth < 8 && $driver ne "NULL"} {incr depth} {
    if {[string match $CLOCK_GATE_MASTERS [[$driver getMaster] getName]]} {
      set gate [$driver getName]
      break
    }
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set output [[$input getNet] getFirstOutput]
    set driver [expr {$output eq "NULL" ? "NULL" : [$output getInst]}]
  }
  if {$gate eq ""} {
    lassign [pin_center $iterm] x y
    set gate [expr {$x < $spine_x ? "ungated, west" : "ungated, east"}]
  }
  dict lappend gated $gate $iterm
}
foreach gate [lsort [dict keys $gated]] {
  lappend lines [spread_line $gate [dict get $gated $gate]]
}
dict for {name branch} $strip_branches {
  lassign $branch input net sinks
  set cells 0
  for {set driver [[[$input getNet] getFirstOutput] getInst]} {[string match clk_delay_* [$driver getName]]} \
      {set driver [[[[$driver findITerm A] getNet] getFirstOutput] getInst]} {
    incr cells
  }
  set last [expr {[dict exists $trimmed $name] ? [dict get $trimmed $name] : "none"}]
  lappend lines [spread_line "$name, $cells delay cells, last $last" $sinks]
}
lappend lines [format "  %-36s %8s" "strip delay line" "$strip_cells cells, last $strip_trim"]
lappend lines [format "  %-36s %8s" "gates by size" $gate_cells]
lappend lines [format "  %-36s %8s" "gate leaves by size" $leaf_sizes]
lappend lines [format "  %-36s %8s" "chain links between clock leaves" "$links_before to $links_after"]
lappend lines [format "  %-36s %8s" "chain links between branches" "[dict get $links branches_before] to [dict get $links branches_after]"]
lappend lines [format "  %-36s %8d" "delay cells" $delay_cells]
lappend lines [format "  %-36s %8d" "trunk cells with delay cells" [llength $trunk_cells]]
set fast_pins [scene_arrival [dict values $tiles] func_fast]
set fast_tree [tile_tree [mean_slew [dict values $tiles]] fast]
lappend lines [format "  %-36s %8.1f" "FF: tile clock pins, mean" $fast_pins]
lappend lines [format "  %-36s %8.1f" "FF: tile registers, latest from view" [expr {$fast_pins + $fast_tree}]]
lappend lines [format "  %-36s %8.1f" "FF: top registers, mean" [scene_arrival $registers func_fast]]
set report [join $lines \n]
puts $report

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
