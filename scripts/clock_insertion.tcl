# ============================================================================
# clock_insertion.tcl
# Flat clock insertion delay at the slow corner
# ============================================================================

source [file join [file dirname [info script]] flat_timing_load.tcl]

set clock_name  [flat_env CLOCK_NAME]
set tile_pin    [flat_env CLOCK_TILE_PIN]
set sram_cell   [flat_env CLOCK_SRAM_CELL]
set sram_pin    [flat_env CLOCK_SRAM_PIN]
set sram_count  [flat_env CLOCK_SRAM_COUNT]
set limit       [flat_env CLOCK_LIMIT_PS]
set report_path [flat_env CLOCK_REPORT]

if {$flat_clocks ne "propagated"} {
  error "insertion needs propagated clocks, not $flat_clocks"
}
set clock [get_clocks $clock_name]
if {[llength $clock] != 1 || ![get_property $clock is_propagated]} {
  error "clock $clock_name is missing or not propagated"
}

# The late arrival of the rising edge, with the constraints' late derate.
# A pin that the clock does not reach has none, which is an error.
proc late_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || abs($arrival) > 1e20} {
    error "the clock does not reach [get_full_name $pin]"
  }
  return $arrival
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}
proc largest {values} {
  tcl::mathfunc::max {*}$values
}
proc least {values} {
  tcl::mathfunc::min {*}$values
}

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

set port_arrival [late_arrival [get_ports $clock_name]]

# A hierarchical pin has no arrival of its own, so a tile's clock pin is
# read at the cells that its clock net reaches first inside the tile.
set tile_arrival [dict create]
foreach tile $flat_tiles {
  set name [get_full_name $tile]
  set loads [get_pins -of_objects [get_nets $name/$tile_pin] -filter "direction == input"]
  if {[llength $loads] == 0} {
    error "no cell inside $name is on its clock net"
  }
  dict set tile_arrival $name [least [lmap load $loads { late_arrival $load }]]
}

set srams [get_cells -hierarchical -filter "ref_name == $sram_cell"]
if {[llength $srams] != $sram_count} {
  error "the top holds [llength $srams] instances of $sram_cell, not $sram_count"
}

set sinks {}
set sram_pins [dict create]
foreach sram $srams {
  set pin [get_pins [get_full_name $sram]/$sram_pin]
  lappend sinks $pin sram
  dict set sram_pins [get_full_name $pin] 1
}
foreach pin [all_registers -clock $clock -clock_pins] {
  if {![dict exists $sram_pins [get_full_name $pin]]} {
    lappend sinks $pin register
  }
}
if {[llength $sinks] == 0} {
  error "no register of clock $clock_name"
}

# Each sink by its level: a tile's registers against the tile's clock pin,
# the top's own registers and the SRAMs against the clock port.
set sink_file [open [file join $flat_out sinks.tsv] w]
puts $sink_file "sink\tgroup\tlatency_ps\tfrom_tile_pin_ps"
set latencies {}
set groups [dict create]
set tile_segment {}
foreach {pin kind} $sinks {
  set name [get_full_name $pin]
  set latency [late_arrival $pin]
  set group $kind
  set inside ""
  dict for {tile arrival} $tile_arrival {
    if {[string match "$tile/*" $name]} {
      set group tile
      set inside [expr {$latency - $arrival}]
      lappend tile_segment $inside
      break
    }
  }
  if {$group eq "register"} {
    set group top
  }
  lappend latencies $latency
  dict lappend groups $group $latency
  puts $sink_file [format "%s\t%s\t%.1f\t%s" $name $group $latency \
    [expr {$inside eq "" ? "" : [format %.1f $inside]}]]
}
close $sink_file

set worst [largest $latencies]
set best  [least $latencies]
set top_segment [expr {[largest [dict values $tile_arrival]] - $port_arrival}]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set lines {}
lappend lines "Clock insertion of $clock_name, flat, at the slow corner with the 5% late derate"
lappend lines ""
lappend lines "top netlist   [flat_env FLAT_TOP_NETLIST]"
lappend lines "tile netlist  [flat_env FLAT_TILE_NETLIST]"
lappend lines "top SPEF      [flat_env FLAT_TOP_SPEF]"
lappend lines "tile SPEF     [flat_env FLAT_TILE_SPEF]"
lappend lines "constraints   [flat_env FLAT_SDC]"
lappend lines ""
lappend lines "Latency is the late arrival of the rising edge at each sink, counted from"
lappend lines "the ideal edge at the driver of the clock port. Sinks by group:"
lappend lines ""
lappend lines [format "%-24s %8s %10s %10s %10s" group sinks "least" "mean" "largest"]
foreach group {top tile sram} {
  if {![dict exists $groups $group]} {
    error "no sink in group $group"
  }
  set values [dict get $groups $group]
  lappend lines [format "%-24s %8d %10.1f %10.1f %10.1f" $group [llength $values] \
    [least $values] [mean $values] [largest $values]]
}
lappend lines [format "%-24s %8d %10.1f %10.1f %10.1f" "all" [llength $latencies] $best [mean $latencies] $worst]
lappend lines ""
lappend lines "Skew over all sinks (largest less least latency): [format %.1f [expr {$worst - $best}]] ps"
lappend lines "SRAM mean less tile register mean: [format %.1f [expr {[mean [dict get $groups sram]] - [mean [dict get $groups tile]]}]] ps"
lappend lines ""
lappend lines "The split is set against the plan's budget, whose rows for the top and the"
lappend lines "tile are given without the derate, so they are shown with 5% added. The"
lappend lines "timer counts the driver of the clock port into the arrival at its loads,"
lappend lines "so the port driver's row is joined to the top's. A tile's clock pin is read"
lappend lines "at the first cells on its clock net inside the tile."
lappend lines ""
lappend lines [format "%-40s %8s %12s %10s" segment budget "with derate" measured]
lappend lines [format "%-40s %8.1f %12.1f %10.1f" "clock port to tile clock pins (top)" [expr {25 + 250}] [expr {25 + 250 * 1.05}] $top_segment]
lappend lines [format "%-40s %8.1f %12.1f %10.1f" "tile clock pin to tile registers" 265 [expr {265 * 1.05}] [largest $tile_segment]]
lappend lines [format "%-40s %8s %12.1f %10.1f" "total, largest latency" "" $limit $worst]
lappend lines ""
lappend lines "Tile clock pins:"
dict for {tile arrival} $tile_arrival {
  lappend lines [format "  %-22s %10.1f ps" $tile $arrival]
}
lappend lines ""
lappend lines "Every sink stands in [file join $flat_out sinks.tsv]."
lappend lines ""
lappend lines [format "clock_insertion_ps %.1f (limit %.0f)" $worst $limit]
set verdict [expr {$worst <= $limit ? "PASS" : "FAIL"}]
if {$verdict eq "FAIL"} {
  lappend lines [format "MISS  insertion %.1f ps is over %.0f ps" $worst $limit]
}
lappend lines "clock_insertion: $verdict"

set report [open $report_path w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

if {$verdict ne "PASS"} {
  exit 1
}
