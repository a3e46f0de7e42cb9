# ============================================================================
# flat_timing.tcl
# Flat setup and hold in one mode and corner
# ============================================================================

source [file join [file dirname [info script]] flat_timing_load.tcl]

set figures [open [file join $flat_out figures.tsv] w]

proc figure {name value} {
  puts $::figures "$name\t$value"
  puts [format "%-34s %s" $name $value]
}

# The worst slack of a set of paths in ps, or an empty string where no
# path is found.
proc slack_through {side args} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args]
  set worst ""
  foreach end $ends {
    set slack [sta::time_sta_ui [$end slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# ----------------------------------------------------------------------------
# Whole design
# ----------------------------------------------------------------------------

figure tile_instances [llength $flat_tiles]
figure clocks $flat_clocks

foreach {side name} {max setup min hold} {
  set wns [sta::worst_slack -$side]
  if {abs($wns) > 1e20} {
    error "no $name path is timed"
  }
  figure ${name}_wns_ps [format %.1f $wns]
  figure ${name}_tns_ps [format %.1f [sta::total_negative_slack -$side]]
  figure ${name}_failing_endpoints [sta::endpoint_violation_count $side]
}

# ----------------------------------------------------------------------------
# Paths across the tile boundary
# ----------------------------------------------------------------------------

# The link outputs carry the root hop from one tile to its neighbors.
set link_patterns [flat_env FLAT_LINK_PINS]
set tile_inputs {}
set tile_outputs {}
set link_outputs {}
set tile_paths {}
foreach tile $flat_tiles {
  lappend tile_inputs {*}[get_pins -of_objects $tile -filter "direction == input"]
  foreach pin [get_pins -of_objects $tile -filter "direction == output"] {
    lappend tile_outputs $pin
    set port [get_property $pin name]
    foreach pattern $link_patterns {
      if {[string match $pattern $port]} {
        lappend link_outputs $pin
        break
      }
    }
  }
  lappend tile_paths "[get_full_name $tile]/*"
}
if {[llength $link_outputs] == 0} {
  error "no tile output matches $link_patterns"
}

# A path that leaves a tile and ends at a register of a tile crosses a
# channel, as the root hop does.
set tile_registers {}
foreach pin [all_registers -data_pins] {
  set name [get_full_name $pin]
  foreach pattern $tile_paths {
    if {[string match $pattern $name]} {
      lappend tile_registers $pin
      break
    }
  }
}

foreach {side name} {max setup min hold} {
  foreach {group through} [list \
      into_tiles   [list -through $tile_inputs] \
      out_of_tiles [list -through $tile_outputs] \
      tile_to_tile [list -through $tile_outputs -to $tile_registers] \
      link_hop     [list -through $link_outputs -to $tile_registers]] {
    set slack [slack_through $side {*}$through]
    figure ${name}_${group}_ps [expr {$slack eq "" ? "none" : [format %.1f $slack]}]
  }
}

# ----------------------------------------------------------------------------
# Coverage of the analysis
# ----------------------------------------------------------------------------

# A register clock pin that no clock reaches leaves its register untimed.
set unclocked 0
foreach pin [all_registers -clock_pins] {
  if {[llength [get_property $pin clocks]] == 0} {
    incr unclocked
  }
}
figure unclocked_register_pins $unclocked

# Drivers that the parasitics leave out, other than outputs that drive
# nothing, such as unused SRAM read data.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers\.(.*?)Found (\d+) partially unannotated drivers\.(.*)$} \
        $annotation -> listed unannotated_text partial partial_text]} {
  error "parasitic annotation report not understood"
}
set unannotated 0
foreach name [split "$unannotated_text\n$partial_text" \n] {
  set name [string trim $name]
  if {$name eq ""} {
    continue
  }
  set object [get_pins -quiet $name]
  if {$object eq ""} {
    set object [get_ports -quiet $name]
  }
  if {$object eq ""} {
    error "driver $name of the annotation report not found"
  }
  set net [get_nets -quiet -of_objects $object]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    incr unannotated
  }
}
figure unannotated_drivers $unannotated
figure nets [llength [get_nets -hierarchical *]]

close $figures

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > [file join $flat_out setup_paths.rpt]
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -digits 1 > [file join $flat_out hold_paths.rpt]
report_checks -path_delay max -through $tile_outputs -to $tile_registers \
  -group_path_count 5 -endpoint_path_count 1 -digits 1 > [file join $flat_out tile_to_tile_paths.rpt]
report_checks -path_delay min_max -through $link_outputs -to $tile_registers \
  -group_path_count 5 -endpoint_path_count 1 -digits 1 > [file join $flat_out link_hop_paths.rpt]
check_setup -verbose > [file join $flat_out constraints.rpt]

puts "FLAT TIMING SESSION DONE"
