# ============================================================================
# scan_swap.tcl
# Swap of the top's flops for mux-D scan flops
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $NUM_CORES
read_db $RESULTS_DIR/4_grid.odb

set block    [ord::get_db_block]
set scan_net [[$block findBTerm $SCAN_ENABLE_PORT] getNet]
if {$scan_net eq "NULL"} {
  error "$SCAN_ENABLE_PORT drives no net"
}

proc excluded {name} {
  foreach pattern $::SCAN_EXCLUDED {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Swap
# The kit's scan flops have QN alone, like the flops that they replace,
# so D, CLK and QN move over unchanged. SI loops back to QN until the
# chains are stitched, which keeps every input driven.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^([A-Za-z0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> function suffix]} {
    continue
  }
  if {![dict exists $SCAN_FLOP_MAP $function]} {
    continue
  }
  set name [$inst getName]
  if {[excluded $name]} {
    lappend kept $name
    continue
  }
  set twin [[ord::get_db] findMaster "[dict get $SCAN_FLOP_MAP $function]_$suffix"]
  if {$twin eq "NULL"} {
    error "$master_name has no scan twin"
  }
  set location [$inst getLocation]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach pin {D CLK QN} {
    [$scan_flop findITerm $pin] connect [dict get $nets $pin]
  }
  [$scan_flop findITerm SE] connect $scan_net
  [$scan_flop findITerm SI] connect [dict get $nets QN]
  incr swapped
}

# Leftover flops
set leftover {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match DFF* [[$inst getMaster] getName]] && ![excluded $name]} {
    lappend leftover "$name ([[$inst getMaster] getName])"
  }
}
if {[llength $leftover] > 0} {
  error "[llength $leftover] flops have no scan twin: [lrange $leftover 0 9]"
}
foreach pattern $SCAN_EXCLUDED {
  if {[llength [lsearch -all -glob $kept $pattern]] == 0} {
    error "no flop matches the exclusion $pattern"
  }
}

global_connect

file mkdir $RESULTS_DIR/reports
set report [open $RESULTS_DIR/reports/scan_swap.rpt w]
puts $report [format "%-34s %6d" "flops swapped" $swapped]
puts $report [format "%-34s %6d" "flops kept out of the chains" [llength $kept]]
foreach name [lsort $kept] {
  puts $report "  $name"
}
close $report
puts "scan swap: $swapped flops swapped, [llength $kept] kept"

write_db $RESULTS_DIR/4_scan.odb
