# ============================================================================
# scan_order.tcl
# Scan chains regrouped by clock leaf after the tree
# ============================================================================

# Chains are cut by location before the clock tree exists, so many of
# their links join flops on different leaves. At FF the early and late
# derates on the clock paths that two such flops do not share, with the
# skew that the tree spends on timing, outweigh the flop's own
# clock-to-output, and the link takes a hold buffer. Each chain keeps its
# flops, its ports and its lockup latch, but its flops are regrouped by
# leaf net, in the order in which the chain first reaches each leaf, so
# that most links stay within one leaf.

# The scan flop whose output feeds a net, through buffers and pairs of
# inverters, or an empty string at the head of a chain. The names of the
# repeaters passed on the way are added to the named list.
proc chain_source {net repeaters_name} {
  upvar $repeaters_name repeaters
  set inversions 0
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match SDF* $master]} {
      if {$inversions % 2} {
        error "an odd number of inverters ahead of net [$net getName]"
      }
      return $driver
    }
    if {[string match INV* $master]} {
      incr inversions
    } elseif {![string match BUF* $master]} {
      return ""
    }
    lappend repeaters [$driver getName]
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Removes a repeater that drives nothing, then the repeaters that only fed it
proc remove_unloaded {inst} {
  set output [$inst findITerm Y]
  set net [$output getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    return
  }
  set input_net [[$inst findITerm A] getNet]
  if {$net ne "NULL"} {
    $output disconnect
    odb::dbNet_destroy $net
  }
  odb::dbInst_destroy $inst
  foreach iterm [$input_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match BUF* $master] || [string match INV* $master]} {
        remove_unloaded [$iterm getInst]
      }
    }
  }
}

# The scan flops ahead of a lockup latch, from the head of the chain, and
# the net that feeds the first of them
proc chain_flops {lockup repeaters_name} {
  upvar $repeaters_name repeaters
  set limit [llength [[ord::get_db_block] getInsts]]
  set flops {}
  set net [[$lockup findITerm D] getNet]
  while {[set flop [chain_source $net repeaters]] ne ""} {
    if {[llength $flops] > $limit} {
      error "the chain ahead of [$lockup getName] does not end"
    }
    set flops [linsert $flops 0 $flop]
    set net [[$flop findITerm SI] getNet]
  }
  if {[llength $flops] == 0} {
    error "no scan flop ahead of [$lockup getName]"
  }
  return [list $flops $net]
}

# Stitches the flops in the given order from the head net to the latch,
# and removes the repeaters that are left without loads.
proc restitch {head flops lockup repeaters} {
  set previous $head
  foreach flop $flops {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  set data_input [$lockup findITerm D]
  $data_input disconnect
  $data_input connect $previous
  foreach repeater [lsort -unique $repeaters] {
    set inst [[ord::get_db_block] findInst $repeater]
    if {$inst ne "NULL"} {
      remove_unloaded $inst
    }
  }
}

# Regroups the flops ahead of each named lockup latch and returns the
# number of links between leaves before and after. The flop that closes a
# chain, which the stitch took among the reset flops, stays last.
proc regroup_chains {lockups} {
  set block [ord::get_db_block]
  set before 0
  set after 0
  foreach name $lockups {
    set lockup [$block findInst $name]
    if {$lockup eq "NULL"} {
      error "no lockup latch $name"
    }
    set repeaters {}

    lassign [chain_flops $lockup repeaters] flops net
    set tail  [lindex $flops end]
    set flops [lrange $flops 0 end-1]

    # Leaves in the order of first arrival
    set groups [dict create]
    set previous_leaf ""
    foreach flop $flops {
      set leaf [[$flop findITerm CLK] getNet]
      dict lappend groups [$leaf getName] $flop
      if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
        incr before
      }
      set previous_leaf $leaf
    }
    if {$previous_leaf ne "" && [[$tail findITerm CLK] getNet] ne $previous_leaf} {
      incr before
    }
    # The tail's own leaf comes last, so that the tail stays on it
    set tail_leaf [[[$tail findITerm CLK] getNet] getName]
    if {[dict exists $groups $tail_leaf]} {
      set members [dict get $groups $tail_leaf]
      dict unset groups $tail_leaf
      dict set groups $tail_leaf $members
    }
    set ordered [concat {*}[dict values $groups]]
    if {[llength $ordered] > 0 && [[[lindex $ordered end] findITerm CLK] getNet] ne [[$tail findITerm CLK] getNet]} {
      incr after
    }
    incr after [expr {[dict size $groups] - 1}]

    restitch $net [concat $ordered [list $tail]] $lockup $repeaters
  }
  return [list $before $after]
}

# ----------------------------------------------------------------------------
# Order by clock branch
# ----------------------------------------------------------------------------

# Mean late arrival of the rising clock at a list of pins
proc late_arrival {iterms} {
  set total 0.0
  foreach iterm $iterms {
    set total [expr {$total + [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]}]
  }
  return [expr {$total / [llength $iterms]}]
}

# Reorders the flops ahead of the named lockup latches by the clock branch
# that the dict branches gives for each flop's name. The flops of all the
# segments are taken together, branches latest first, in each branch its
# leaves latest first, and on each leaf the flops in their present order,
# all by late arrival on the estimate at hand. Each segment then takes its
# own number of flops from that order in turn, so it holds a few whole
# leaves of one or two branches and every link between leaves or branches
# runs towards an earlier estimated clock. Between leaves of different
# gates, and between branches, the clocks share little of their paths, so
# the derates still take such links under the hold margin at FF, and the
# repair buffers them. Each latch moves beside its segment's new last flop
# and onto its leaf, and must be legalized after. Writes one line for each
# flop to the report and returns the links between branches and between
# leaves before and after.
proc order_by_branch {lockups branches report} {
  set block [ord::get_db_block]

  # Segments and arrivals
  set chains {}
  set branch_pins [dict create]
  set leaf_pins [dict create]
  set leaf_flops [dict create]
  set branch_leaves [dict create]
  foreach name $lockups {
    set lockup [$block findInst $name]
    if {$lockup eq "NULL"} {
      error "no lockup latch $name"
    }
    set repeaters {}
    lassign [chain_flops $lockup repeaters] flops head
    foreach flop $flops {
      if {![dict exists $branches [$flop getName]]} {
        error "[$flop getName] on the chain of $name hangs on no branch"
      }
      set branch [dict get $branches [$flop getName]]
      set clock_pin [$flop findITerm CLK]
      set leaf [[$clock_pin getNet] getName]
      dict lappend branch_pins $branch $clock_pin
      dict lappend leaf_pins $leaf $clock_pin
      dict lappend leaf_flops $leaf $flop
      if {![dict exists $branch_leaves $branch] || $leaf ni [dict get $branch_leaves $branch]} {
        dict lappend branch_leaves $branch $leaf
      }
    }
    lappend chains [list $lockup $flops $head $repeaters]
  }
  set branch_time [dict map {branch pins} $branch_pins {late_arrival $pins}]
  set leaf_time [dict map {leaf pins} $leaf_pins {late_arrival $pins}]

  # One order for all segments
  set order {}
  foreach branch [lsort -command [list by_time $branch_time] [dict keys $branch_leaves]] {
    foreach leaf [lsort -command [list by_time $leaf_time] [dict get $branch_leaves $branch]] {
      lappend order {*}[dict get $leaf_flops $leaf]
    }
  }

  set counts [dict create branches_before 0 branches_after 0 leaves_before 0 leaves_after 0]
  set out [open $report w]
  puts $out [join {chain position flop leaf branch leaf_arrival_ps branch_arrival_ps} \t]
  set first 0
  foreach chain $chains {
    lassign $chain lockup flops head repeaters
    set segment [lrange $order $first [expr {$first + [llength $flops] - 1}]]
    incr first [llength $flops]

    # Links between branches and leaves
    foreach {key list} [list before $flops after $segment] {
      set previous_leaf ""
      set previous_branch ""
      foreach flop $list {
        set leaf [[[$flop findITerm CLK] getNet] getName]
        set branch [dict get $branches [$flop getName]]
        if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
          dict incr counts leaves_$key
        }
        if {$previous_branch ne "" && $branch ne $previous_branch} {
          dict incr counts branches_$key
        }
        set previous_leaf $leaf
        set previous_branch $branch
      }
    }

    restitch $head $segment $lockup $repeaters
    set last [lindex $segment end]
    set latch_clock [$lockup findITerm CLK]
    $latch_clock disconnect
    $latch_clock connect [[$last findITerm CLK] getNet]
    $lockup setLocation {*}[$last getLocation]
    set position 0
    foreach flop $segment {
      set leaf [[[$flop findITerm CLK] getNet] getName]
      set branch [dict get $branches [$flop getName]]
      puts $out [join [list [$lockup getName] $position [$flop getName] $leaf $branch \
        [format %.2f [dict get $leaf_time $leaf]] [format %.2f [dict get $branch_time $branch]]] \t]
      incr position
    }
  }
  close $out
  return $counts
}

# Sort order of names by a dict of times, latest first, ties by name
proc by_time {times a b} {
  set difference [expr {[dict get $times $b] - [dict get $times $a]}]
  if {$difference != 0} {
    return [expr {$difference > 0 ? 1 : -1}]
  }
  return [string compare $a $b]
}
