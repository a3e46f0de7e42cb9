# ============================================================================
# eco.tcl
# Timing ECO on the routed tile at extracted parasitics
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

open_corner_stage route $REPAIR_CORNERS
set_dont_use $DONT_USE_CELLS

foreach corner $REPAIR_CORNERS {
  read_spef -corner $corner [file join $results_dir route.spef]
}
read_mode func

# ----------------------------------------------------------------------------
# Misses
# ----------------------------------------------------------------------------

# Both modes are judged at once, as in the repairs before, with the scan
# enable free.
unset_case_analysis [get_ports $SCAN_ENABLE_PORT]
set setup_slack [worst_slack -max]
set hold_slack  [worst_slack -min]
puts [format "before the ECO: setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]

set block [ord::get_db_block]
set changed_nets 0
if {$setup_slack < $ECO_SETUP_MARGIN || $hold_slack < $ECO_HOLD_MARGIN} {

  # --------------------------------------------------------------------------
  # Repair
  # --------------------------------------------------------------------------

  # Every cell standing now is locked, so that only the cells that the
  # repair adds or resizes move.
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    $inst setPlacementStatus LOCKED
  }

  global_route -start_incremental
  repair_timing -setup -setup_margin $ECO_SETUP_MARGIN -repair_tns $TNS_END_PERCENT

  # Hold is repaired only where an end misses its margin.
  if {[worst_slack -min] < $ECO_HOLD_MARGIN} {
    repair_timing -hold -hold_margin $ECO_HOLD_MARGIN {*}[hold_repair_options]
  }
  detailed_placement

  # The wires of every net on a new, resized or moved cell are taken out,
  # and the router draws them again.
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
      $inst setPlacementStatus PLACED
      if {[dict get $before $name] == [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set changed_nets [dict size $touched]
  global_connect
  global_route -end_incremental
  detailed_route \
    -output_drc [file join $reports_dir eco_router_drc.rpt] \
    -bottom_routing_layer $MIN_ROUTING_LAYER \
    -top_routing_layer $MAX_ROUTING_LAYER \
    -verbose 1
  check_placement -verbose
}
set_case_analysis 0 [get_ports $SCAN_ENABLE_PORT]

save_stage eco

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------

set violations [drc_count eco]
if {$changed_nets > 0} {
  read_extracted_parasitics eco
}
report_stage eco [list "router DRC violations" $violations "nets routed again" $changed_nets]
