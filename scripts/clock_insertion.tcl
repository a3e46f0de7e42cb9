# ============================================================================
# clock_insertion.tcl
# Flat clock insertion and balance at one corner
# ============================================================================

source [file join [file dirname [info script]] flat_timing_load.tcl]

# A limit that is not set is not checked.
proc flat_optional {name} {
  if {[info exists ::env($name)]} {
    return [string trim $::env($name)]
  }
  return ""
}

set corner      [flat_env CLOCK_CORNER]
set clock_name  [flat_env CLOCK_NAME]
set tile_pin    [flat_env CLOCK_TILE_PIN]
set skip_pins   [flat_env CLOCK_SKIP_PINS]
set sram_cell   [flat_env CLOCK_SRAM_CELL]
set sram_pin    [flat_env CLOCK_SRAM_PIN]
set sram_count  [flat_env CLOCK_SRAM_COUNT]
set report_path [flat_env CLOCK_REPORT]

set corner_names {SS slow TT typical FF fast}
if {![dict exists $corner_names $corner]} {
  error "CLOCK_CORNER is $corner, not one of [dict keys $corner_names]"
}
set corner_name [dict get $corner_names $corner]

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
set tile_registers [dict create]
set top_registers [dict create]
set top_register_cells [dict create]
set sram_latency [dict create]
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
      dict lappend tile_registers $tile $latency
      break
    }
  }
  if {$group eq "register"} {
    set group top
    dict set top_registers $name $latency
    dict set top_register_cells [get_full_name [get_cells -of_objects $pin]] $name
  } elseif {$group eq "sram"} {
    dict set sram_latency [get_full_name [get_cells -of_objects $pin]] $latency
  }
  lappend latencies $latency
  dict lappend groups $group $latency
  puts $sink_file [format "%s\t%s\t%.1f\t%s" $name $group $latency \
    [expr {$inside eq "" ? "" : [format %.1f $inside]}]]
}
close $sink_file

foreach group {top tile sram} {
  if {![dict exists $groups $group]} {
    error "no sink in group $group"
  }
}
foreach tile [dict keys $tile_arrival] {
  if {![dict exists $tile_registers $tile]} {
    error "$tile holds no register of clock $clock_name"
  }
}

set worst [largest $latencies]
set best  [least $latencies]
set top_segment [expr {[largest [dict values $tile_arrival]] - $port_arrival}]
set top_mean    [mean [dict get $groups top]]
set tile_mean   [mean [dict get $groups tile]]
set level_sinks [concat [dict get $groups top] [dict get $groups tile]]
set level_skew  [expr {[largest $level_sinks] - [least $level_sinks]}]
set balance     [expr {$top_mean - $tile_mean}]

# ----------------------------------------------------------------------------
# Top registers that face the tiles
# ----------------------------------------------------------------------------

# The tile's port budgets assume a clock only at its command, syndrome,
# correction, status, reset and SRAM ports. The clock pin, the links
# between tiles and the scan chains are left out.
proc facing_pin {port} {
  if {$port eq $::tile_pin} {
    return 0
  }
  foreach pattern $::skip_pins {
    if {[string match $pattern $port]} {
      return 0
    }
  }
  return 1
}

set facing [dict create input {} output {}]
set facing_ports [dict create input {} output {}]
foreach tile $flat_tiles {
  foreach pin [get_pins -of_objects $tile] {
    set port [get_property $pin name]
    set direction [get_property $pin direction]
    if {$direction ni {input output} || ![facing_pin $port]} {
      continue
    }
    dict lappend facing $direction $pin
    set bus [regsub {\[[0-9]+\]$} $port ""]
    if {$bus ni [dict get $facing_ports $direction]} {
      dict lappend facing_ports $direction $bus
    }
  }
}
foreach direction {input output} {
  if {[llength [dict get $facing $direction]] == 0} {
    error "no tile $direction pin is left once $tile_pin and $skip_pins are taken out"
  }
}

# The fanin and fanout walk combinational arcs only and stop at register
# clock pins and data pins, so what they find beyond a tile pin is the
# register at the other end of its path.
set drivers [dict create]
foreach pin [get_fanin -to [dict get $facing input] -startpoints_only] {
  set name [get_full_name $pin]
  if {[dict exists $top_registers $name]} {
    dict set drivers $name [dict get $top_registers $name]
  }
}
set takers [dict create]
set tile_requests [dict create]
foreach pin [get_fanout -from [dict get $facing output] -endpoints_only] {
  set cell [get_full_name [get_cells -of_objects $pin]]
  if {[dict exists $top_register_cells $cell]} {
    set name [dict get $top_register_cells $cell]
    dict set takers $name [dict get $top_registers $name]
  } elseif {[dict exists $sram_latency $cell]} {
    dict set tile_requests [get_full_name $pin] 1
  }
}
if {[dict size $drivers] == 0} {
  error "no register of the top drives a tile input ([dict get $facing_ports input])"
}
if {[dict size $takers] == 0} {
  error "no register of the top takes a tile output ([dict get $facing_ports output])"
}

# The register of a set that stands farthest from the tiles' mean, on the
# side given by sign: 1 for a lead, -1 for a lag.
proc farthest {registers sign} {
  set worst_name ""
  set worst_value ""
  dict for {name arrival} $registers {
    set value [expr {$sign * ($::tile_mean - $arrival)}]
    if {$worst_value eq "" || $value > $worst_value} {
      set worst_name $name
      set worst_value $value
    }
  }
  list [regsub {/[^/]+$} $worst_name ""] $worst_value
}

proc count_beyond {registers sign limit} {
  set count 0
  dict for {name arrival} $registers {
    if {$sign * ($::tile_mean - $arrival) > $limit} {
      incr count
    }
  }
  return $count
}

lassign [farthest $drivers 1] lead_register lead
lassign [farthest $takers -1] lag_register lag

set facing_file [open [file join $flat_out facing.tsv] w]
puts $facing_file "register\tset\tlatency_ps\tfrom_tile_mean_ps"
dict for {name arrival} $drivers {
  puts $facing_file [format "%s\tdriver\t%.1f\t%.1f" $name $arrival [expr {$arrival - $tile_mean}]]
}
dict for {name arrival} $takers {
  puts $facing_file [format "%s\ttaker\t%.1f\t%.1f" $name $arrival [expr {$arrival - $tile_mean}]]
}
close $facing_file

# The SRAM requests are expected to come from the tiles alone. The fanin
# of a top pin stops at the output pins of a tile, so the tiles' share is
# taken from the fanout of their outputs above.
set request_pins {}
foreach sram $srams {
  foreach pin [get_pins -of_objects $sram -filter "direction == input"] {
    if {[get_property $pin name] ne $sram_pin} {
      lappend request_pins $pin
    }
  }
}
set request_drivers [dict create]
foreach pin [get_fanin -to $request_pins -startpoints_only] {
  set name [get_full_name $pin]
  if {[dict exists $top_registers $name]} {
    dict set request_drivers $name 1
  }
}

# ----------------------------------------------------------------------------
# SRAM lead
# ----------------------------------------------------------------------------

# Each pair u_sram_rR_cC_* serves tile u_tile_rR_cC, and its lead is taken
# against the mean of that tile's registers alone.
set sram_leads [dict create]
foreach sram [lsort [dict keys $sram_latency]] {
  if {![regexp {^u_sram_(r[0-9]+_c[0-9]+)_} $sram -> place]} {
    error "$sram is not named for the tile that it serves"
  }
  set tile u_tile_$place
  if {![dict exists $tile_registers $tile]} {
    error "$sram serves $tile, which holds no register of $clock_name"
  }
  dict set sram_leads $sram [list $tile [expr {[mean [dict get $tile_registers $tile]] - [dict get $sram_latency $sram]}]]
}
set leads [lmap entry [dict values $sram_leads] { lindex $entry 1 }]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set misses {}

proc limit_text {limit} {
  expr {$limit eq "" ? "-" : [format %.1f $limit]}
}

set lines {}
lappend lines "Clock insertion of $clock_name, flat, at the $corner_name corner with the 5% late derate"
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
  set values [dict get $groups $group]
  lappend lines [format "%-24s %8d %10.1f %10.1f %10.1f" $group [llength $values] \
    [least $values] [mean $values] [largest $values]]
}
lappend lines [format "%-24s %8d %10.1f %10.1f %10.1f" "all" [llength $latencies] $best [mean $latencies] $worst]
lappend lines ""
lappend lines "Skew over all sinks (largest less least latency): [format %.1f [expr {$worst - $best}]] ps"
lappend lines "SRAM mean less tile register mean: [format %.1f [expr {[mean [dict get $groups sram]] - $tile_mean}]] ps"

# Insertion against the plan's budget
set insertion_limit [flat_optional CLOCK_LIMIT_PS]
if {$insertion_limit ne ""} {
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
  lappend lines [format "%-40s %8s %12.1f %10.1f" "total, largest latency" "" $insertion_limit $worst]
}

lappend lines ""
lappend lines "Tile clock pins:"
dict for {tile arrival} $tile_arrival {
  lappend lines [format "  %-22s %10.1f ps" $tile $arrival]
}

# Design targets, which fail the check only where a limit is given
set targets {}
set balance_target [flat_optional CLOCK_BALANCE_TARGET_PS]
if {$balance_target ne ""} {
  lappend targets balance "top register mean less tile register mean" $balance \
    [expr {abs($balance)}] $balance_target [flat_optional CLOCK_BALANCE_LIMIT_PS] "either way"
}
set skew_target [flat_optional CLOCK_SKEW_TARGET_PS]
if {$skew_target ne ""} {
  lappend targets skew "skew over top and tile registers" $level_skew \
    $level_skew $skew_target [flat_optional CLOCK_SKEW_LIMIT_PS] "at most"
}
set insertion_target [flat_optional CLOCK_INSERTION_TARGET_PS]
if {$insertion_target ne ""} {
  lappend targets insertion "latest sink" $worst \
    $worst $insertion_target [flat_optional CLOCK_INSERTION_TARGET_LIMIT_PS] "at most"
}
if {[llength $targets] > 0} {
  lappend lines ""
  lappend lines "Balance of the top's registers to the tiles' registers against the design"
  lappend lines "targets. A target fails the check only where a limit is also given:"
  lappend lines ""
  lappend lines [format "%-44s %10s %18s %8s  %s" figure measured target limit outcome]
  foreach {key label value size target limit wording} $targets {
    set met [expr {$size <= $target ? "target met" : "target missed"}]
    lappend lines [format "%-44s %10.1f %18s %8s  %s" $label $value \
      "[format %.1f $target] $wording" [limit_text $limit] $met]
    if {$limit ne "" && $size > $limit} {
      lappend misses [format "MISS  %s %.1f ps is over the limit of %.1f ps" $key $size $limit]
    }
  }
}

# Registers that face the tiles
set lead_limit [flat_optional CLOCK_LEAD_LIMIT_PS]
set lag_limit  [flat_optional CLOCK_LAG_LIMIT_PS]
lappend lines ""
lappend lines "Top registers that face the tiles, against the tiles' register mean of"
lappend lines "[format %.1f $tile_mean] ps. A driver reaches a tile input and a taker is reached from a"
lappend lines "tile output, through combinational cells alone, on the tile pins below:"
lappend lines ""
lappend lines "  inputs   [lsort [dict get $facing_ports input]]"
lappend lines "  outputs  [lsort [dict get $facing_ports output]]"
lappend lines ""
lappend lines [format "%-34s %9s %10s %8s %8s  %s" set registers worst limit beyond "worst register"]
foreach {key label registers sign value register limit} [list \
    lead "lead of drivers of tile inputs" $drivers 1 $lead $lead_register $lead_limit \
    lag "lag of takers of tile outputs" $takers -1 $lag $lag_register $lag_limit] {
  set beyond [expr {$limit eq "" ? "-" : [count_beyond $registers $sign $limit]}]
  lappend lines [format "%-34s %9d %10.1f %8s %8s  %s" $label [dict size $registers] $value \
    [limit_text $limit] $beyond $register]
  if {$limit ne "" && $value > $limit} {
    lappend misses [format "MISS  %s %.1f ps of %s is over %.1f ps" $key $value $register $limit]
  }
}
lappend lines ""
lappend lines [format "%-44s %6d of %d" "SRAM request pins reached from tile outputs" \
  [dict size $tile_requests] [llength $request_pins]]
lappend lines [format "%-44s %6d" "top registers that reach an SRAM request" [dict size $request_drivers]]

# Neighbouring tiles
# Tiles are neighbours where their rows and columns differ by at most one,
# since the links also join tiles diagonally.
set neighbour_limit [flat_optional CLOCK_NEIGHBOUR_LIMIT_PS]
set places [dict create]
foreach tile [dict keys $tile_registers] {
  if {![regexp {_r([0-9]+)_c([0-9]+)$} $tile -> row column]} {
    error "tile $tile does not name its row and column"
  }
  dict set places $tile [list $row $column]
}
set neighbour_worst ""
foreach first [lsort [dict keys $places]] {
  foreach second [lsort [dict keys $places]] {
    if {[string compare $first $second] >= 0} {
      continue
    }
    lassign [dict get $places $first] row_a column_a
    lassign [dict get $places $second] row_b column_b
    if {abs($row_a - $row_b) > 1 || abs($column_a - $column_b) > 1} {
      continue
    }
    set difference [expr {abs([mean [dict get $tile_registers $first]] - [mean [dict get $tile_registers $second]])}]
    if {$neighbour_worst eq "" || $difference > [lindex $neighbour_worst 0]} {
      set neighbour_worst [list $difference $first $second]
    }
  }
}
lappend lines ""
if {$neighbour_worst eq ""} {
  lappend lines "No two tiles are neighbours."
  if {$neighbour_limit ne ""} {
    lappend misses "MISS  neighbours: no two tiles are neighbours, so the limit can't be judged"
  }
} else {
  lassign $neighbour_worst difference first second
  lappend lines "Largest difference of the register means of neighbouring tiles:"
  lappend lines ""
  lappend lines [format "%-12s %8s  %s" difference limit tiles]
  lappend lines [format "%-12.1f %8s  %s and %s" $difference [limit_text $neighbour_limit] $first $second]
  if {$neighbour_limit ne "" && $difference > $neighbour_limit} {
    lappend misses [format "MISS  neighbours %s and %s differ by %.1f ps, over %.1f ps" $first $second $difference $neighbour_limit]
  }
}

# SRAM lead on its own tile
set sram_least [flat_optional CLOCK_SRAM_LEAD_LEAST_PS]
set sram_bound [flat_optional CLOCK_SRAM_LEAD_BOUND_PS]
set bounds {}
if {$sram_least ne ""} {
  lappend bounds "at least [format %.1f $sram_least] ps"
}
if {$sram_bound ne ""} {
  lappend bounds "under [format %.1f $sram_bound] ps"
}
lappend lines ""
if {[llength $bounds] > 0} {
  lappend lines "SRAM clock lead on the mean of its own tile's registers, which must be"
  lappend lines "[join $bounds { and }]:"
} else {
  lappend lines "SRAM clock lead on the mean of its own tile's registers:"
}
lappend lines ""
lappend lines [format "%-28s %-16s %10s %10s %10s" SRAM tile "tile mean" latency lead]
dict for {sram entry} $sram_leads {
  lassign $entry tile lead_value
  lappend lines [format "%-28s %-16s %10.1f %10.1f %10.1f" $sram $tile \
    [mean [dict get $tile_registers $tile]] [dict get $sram_latency $sram] $lead_value]
  if {$sram_least ne "" && $lead_value < $sram_least} {
    lappend misses [format "MISS  SRAM lead %.1f ps of %s is under %.1f ps" $lead_value $sram $sram_least]
  }
  if {$sram_bound ne "" && $lead_value >= $sram_bound} {
    lappend misses [format "MISS  SRAM lead %.1f ps of %s is not under %.1f ps" $lead_value $sram $sram_bound]
  }
}
lappend lines [format "%-28s %-16s %10s %10s %10.1f" "least lead" "" "" "" [least $leads]]
lappend lines [format "%-28s %-16s %10s %10s %10.1f" "largest lead" "" "" "" [largest $leads]]

lappend lines ""
lappend lines "Every sink and every register that faces a tile stand in"
lappend lines "  [file join $flat_out sinks.tsv]"
lappend lines "  [file join $flat_out facing.tsv]"

if {$insertion_limit ne ""} {
  lappend lines ""
  lappend lines [format "clock_insertion_ps %.1f (limit %.0f)" $worst $insertion_limit]
  if {$worst > $insertion_limit} {
    lappend misses [format "MISS  insertion %.1f ps is over %.0f ps" $worst $insertion_limit]
  }
}

if {[llength $misses] > 0} {
  lappend lines ""
  lappend lines {*}$misses
}
set verdict [expr {[llength $misses] == 0 ? "PASS" : "FAIL"}]
lappend lines "clock_insertion $corner: $verdict"

set report [open $report_path w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

if {$verdict ne "PASS"} {
  exit 1
}
