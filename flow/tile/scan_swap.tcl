# ============================================================================
# scan_swap.tcl
# Swap of every flop for its mux-D scan twin
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

open_stage pins

set block    [ord::get_db_block]
set scan_net [port_net $SCAN_ENABLE_PORT]

# The stock scan_replace crashes on this kit, so each flop is rebuilt by
# hand under its own name. The twins have QN alone, like the flops they
# replace, so D, CLK and QN move over unchanged. SI loops back to QN
# until the chains are stitched, which keeps every input driven.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^([A-Za-z0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> function suffix]} {
    continue
  }
  if {![dict exists $SCAN_FLOP_MAP $function]} {
    continue
  }
  set twin [[ord::get_db] findMaster "[dict get $SCAN_FLOP_MAP $function]_$suffix"]
  set name [$inst getName]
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

# ----------------------------------------------------------------------------
# Leftover flops
# ----------------------------------------------------------------------------

set leftover {}
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    lappend leftover "[$inst getName] ([[$inst getMaster] getName])"
  }
}
if {[llength $leftover] > 0} {
  error "[llength $leftover] flops have no scan twin: [lrange $leftover 0 9]"
}

global_connect

set report [open [file join $reports_dir scan_swap.rpt] w]
puts $report [format "%-22s %8d" "flops swapped" $swapped]
puts $report [format "%-22s %8d" "flops left" [llength $leftover]]
close $report
puts "scan swap: $swapped flops"

save_stage scan_swap
