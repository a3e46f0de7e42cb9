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

# Regroups the flops ahead of each named lockup latch and returns the
# number of links between leaves before and after.
proc regroup_chains {lockups} {
  set block [ord::get_db_block]
  set limit [llength [$block getInsts]]
  set before 0
  set after 0
  foreach name $lockups {
    set lockup [$block findInst $name]
    if {$lockup eq "NULL"} {
      error "no lockup latch $name"
    }

    # Walk back from the latch to the head of the chain
    set flops {}
    set repeaters {}
    set net [[$lockup findITerm D] getNet]
    while {[set flop [chain_source $net repeaters]] ne ""} {
      if {[llength $flops] > $limit} {
        error "the chain ahead of $name does not end"
      }
      set flops [linsert $flops 0 $flop]
      set net [[$flop findITerm SI] getNet]
    }
    if {[llength $flops] == 0} {
      error "no scan flop ahead of $name"
    }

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
    incr after [expr {[dict size $groups] - 1}]

    # Restitch
    set previous $net
    foreach members [dict values $groups] {
      foreach flop $members {
        set scan_input [$flop findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$flop findITerm QN] getNet]
      }
    }
    set data_input [$lockup findITerm D]
    $data_input disconnect
    $data_input connect $previous

    # Repeaters that fed only scan inputs are left without loads.
    foreach repeater [lsort -unique $repeaters] {
      set inst [$block findInst $repeater]
      if {$inst ne "NULL"} {
        remove_unloaded $inst
      }
    }
  }
  return [list $before $after]
}
