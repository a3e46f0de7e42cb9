# ============================================================================
# hold_classes.tcl
# Hold buffers of a routed level by endpoint class
# ============================================================================

# Each buffer that the hold repair inserted is charged to the worst hold
# path through its output, timed as the level's repairs time it: the tile
# in its functional mode with the scan enable free, the top in both modes.
# The class comes from that path's endpoint first and its startpoint next.

proc hold_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

set level       [hold_env HOLD_LEVEL]
set database    [hold_env HOLD_DB]
set report_path [hold_env HOLD_REPORT]
set flow_dir    [file join [file dirname [info script]] .. flow]

if {![file readable $database]} {
  error "database $database cannot be read"
}

# ----------------------------------------------------------------------------
# Timing session
# ----------------------------------------------------------------------------

if {$level eq "tile"} {
  source [file join $flow_dir tile load.tcl]
  read_corner_libraries $REPAIR_CORNERS
  read_db $database
  source $PLATFORM_DIR/setRC.tcl
  set scan_enable $SCAN_ENABLE_PORT
} elseif {$level eq "mesh"} {
  source [file join $flow_dir mesh timing.tcl]
  open_timing $database $TIMING_CORNERS
  set scan_enable $SCAN_ENABLE_PORT
} else {
  error "HOLD_LEVEL is $level, not tile or mesh"
}
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Hold buffers
# ----------------------------------------------------------------------------

# The repair names every buffer it inserts for hold holdN. A database
# without them, or whose hold buffers carry no wires, was not routed after
# its hold repair and is refused.
set buffers {}
set unrouted 0
foreach inst [$block getInsts] {
  if {![regexp {^hold[0-9]+$} [$inst getName]]} {
    continue
  }
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    } elseif {[$iterm isOutputSignal]} {
      lappend outputs $iterm
    }
  }
  if {[llength $inputs] != 1 || [llength $outputs] != 1} {
    error "[$inst getName] ([[$inst getMaster] getName]) is not a buffer"
  }
  set net [[lindex $outputs 0] getNet]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    incr unrouted
  }
  lappend buffers [list [$inst getName] [[lindex $outputs 0] getMTerm]]
}
if {[llength $buffers] == 0} {
  puts "ERROR no hold buffer in $database: the level's hold repair has not run"
  exit 1
}
if {$unrouted > 0} {
  puts "ERROR $unrouted of [llength $buffers] hold buffers in $database drive no routed wire"
  exit 1
}

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------

extract_for_timing $RCX_RULES
if {$level eq "tile"} {
  read_mode func
  unset_case_analysis [get_ports $scan_enable]
} else {
  read_constraints
}

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------

# Port and pin groups of the tile, in the order in which they are matched
set pin_groups {
  scan      {scan_*}
  links     {north_* south_* inner_* corner_*}
  sram      {mem_*}
  control   {rst_n cfg_* cmd_* syn_* cor_* sts_*}
  straps    {tile_col tile_row*}
}

proc pin_group {name} {
  regsub {\[[0-9]+\]$} $name {} base
  foreach {group patterns} $::pin_groups {
    foreach pattern $patterns {
      if {[string match $pattern $base]} {
        return $group
      }
    }
  }
  return other
}

# Name, cell and library pin of one end of a path
proc path_end_pin {pin} {
  if {[$pin is_top_level_port]} {
    return [list port [get_full_name $pin] {}]
  }
  return [list [get_property [$pin instance] ref_name] [get_property $pin lib_pin_name] [get_full_name $pin]]
}

proc classify {end_pin start_pin} {
  lassign [path_end_pin $end_pin] end_cell end_name
  lassign [path_end_pin $start_pin] start_cell start_name
  set lockup [string equal $end_cell $::LOCKUP_CELL]
  set scan_start [expr {$start_cell eq "port" && [pin_group $start_name] eq "scan"}]

  if {$::level eq "tile"} {
    if {$end_cell eq "port" && [pin_group $end_name] eq "scan"} {
      return {scan "scan outputs"}
    }
    if {$end_name eq "SI" || $lockup} {
      return {scan "chain data"}
    }
    if {$end_name eq "SE" || $scan_start} {
      return [list scan [expr {$scan_start ? "from [regsub {\[[0-9]+\]$} $start_name {}]" : "scan enable"}]]
    }
    if {$end_cell eq "port"} {
      return [list tile_outputs [pin_group $end_name]]
    }
    if {$start_cell eq "port"} {
      return [list tile_inputs [pin_group $start_name]]
    }
    return {register "register to register"}
  }

  if {$end_cell eq $::SRAM_MASTER} {
    set source [expr {$start_cell eq $::TILE_MASTER ? "from tiles" : "from the top"}]
    return [list sram "[regsub {\[[0-9]+\]$} $end_name {}] $source"]
  }
  if {$end_cell eq $::TILE_MASTER && [pin_group $end_name] eq "scan"} {
    return {scan "into tiles"}
  }
  if {$start_cell eq $::TILE_MASTER && [pin_group $start_name] eq "scan"} {
    return {scan "out of tiles"}
  }
  if {$end_name in {SI SE} || $lockup || $scan_start
      || ($end_cell eq "port" && [pin_group $end_name] eq "scan")} {
    return {scan "top chains"}
  }
  if {$end_cell eq $::TILE_MASTER} {
    set source [expr {$start_cell eq $::SRAM_MASTER ? "from SRAMs"
      : $start_cell eq $::TILE_MASTER ? "from tiles" : "from the top"}]
    return [list into_tiles "[pin_group $end_name] $source"]
  }
  if {$start_cell eq $::TILE_MASTER} {
    return [list out_of_tiles [pin_group $start_name]]
  }
  if {$end_cell eq "port" || $start_cell eq "port"} {
    return {top_ports "stream, ring and reset ports"}
  }
  return {register "register to register"}
}

set class_titles [dict create \
  sram         "SRAM inputs" \
  tile_inputs  "tile inputs" \
  tile_outputs "tile outputs" \
  into_tiles   "paths into tiles" \
  out_of_tiles "paths out of tiles" \
  top_ports    "top ports" \
  scan         "scan shift paths" \
  register     "other register to register"]
set class_order [expr {$level eq "tile"
  ? {sram tile_inputs tile_outputs scan register}
  : {sram into_tiles out_of_tiles top_ports scan register}}]

# ----------------------------------------------------------------------------
# Count
# ----------------------------------------------------------------------------

set counts [dict create]
set groups [dict create]
set slacks [dict create]
set unplaced {}
set listing [open [file rootname $report_path].tsv w]
puts $listing "buffer\tclass\tgroup\tslack_ps\tstartpoint\tendpoint"
foreach buffer $buffers {
  lassign $buffer name output
  set ends [find_timing_paths -path_delay min -through [get_pins $name/[$output getName]] \
    -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    lappend unplaced "$name: no timed hold path"
    continue
  }
  set end [lindex $ends 0]
  set end_pin [[$end path] pin]
  set start_pin [$end startpoint]
  lassign [classify $end_pin $start_pin] class group
  if {$class ni $class_order} {
    lappend unplaced "$name: [get_full_name $start_pin] to [get_full_name $end_pin]"
    continue
  }
  set slack [sta::time_sta_ui [$end slack]]
  dict incr counts $class
  dict incr groups [list $class $group]
  dict lappend slacks $class $slack
  puts $listing [format "%s\t%s\t%s\t%.1f\t%s\t%s" $name $class $group $slack \
    [get_full_name $start_pin] [get_full_name $end_pin]]
}
close $listing

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set total [llength $buffers]
set lines [list "Hold buffers of $database by the class of the endpoint they protect" ""]
lappend lines [format "%-30s %-34s %8s %8s %12s" class group buffers share "least slack"]
foreach class $class_order {
  set count [expr {[dict exists $counts $class] ? [dict get $counts $class] : 0}]
  set least [expr {$count > 0 ? [format %.1f [tcl::mathfunc::min {*}[dict get $slacks $class]]] : "-"}]
  lappend lines [format "%-30s %-34s %8d %7.1f%% %12s" [dict get $class_titles $class] "all" \
    $count [expr {100.0 * $count / $total}] $least]
  foreach key [lsort [dict keys $groups]] {
    lassign $key group_class group
    if {$group_class eq $class} {
      lappend lines [format "%-30s %-34s %8d" "" $group [dict get $groups $key]]
    }
  }
}
lappend lines [format "%-30s %-34s %8d" total "" $total]
lappend lines [format "%-30s %-34s %8d" "not placed in a class" "" [llength $unplaced]]
foreach item [lrange $unplaced 0 19] {
  lappend lines "  $item"
}

# ----------------------------------------------------------------------------
# Top chain segments
# ----------------------------------------------------------------------------

# Each core chain's top segment runs from its scan input to its lockup
# latch. A link crosses between the strip's branches where its two flops
# hang below different branch cells. Hold buffers on scan inputs are those
# whose output reaches the SI pin of a top flop through buffers alone.
if {$level eq "mesh"} {
  source [file join $flow_dir scan_order.tcl]

  proc clock_branch {flop} {
    set net [[$flop findITerm CLK] getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      if {[regexp $::STRIP_BRANCH_PATTERN [$inst getName]]} {
        return [$inst getName]
      }
      set input [$inst findITerm A]
      if {$input eq "NULL"} {
        set input [$inst findITerm CLK]
      }
      if {$input eq "NULL"} {
        break
      }
      set net [$input getNet]
    }
    error "[$flop getName] hangs on no branch of the strip"
  }

  set crossings 0
  set segment_links 0
  set touched 0
  for {set c 0} {$c < $CORE_CHAINS} {incr c} {
    set lockup [$block findInst "scan_lockup_$c"]
    if {$lockup eq "NULL"} {
      error "no lockup latch scan_lockup_$c"
    }
    set passed {}
    lassign [chain_flops $lockup passed] flops head
    set branches [lmap flop $flops {clock_branch $flop}]
    incr touched [llength [lsort -unique $branches]]
    for {set i 1} {$i < [llength $branches]} {incr i} {
      incr segment_links
      if {[lindex $branches $i] ne [lindex $branches [expr {$i - 1}]]} {
        incr crossings
      }
    }
  }

  proc feeds_scan_input {net depth} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return 1
      }
      if {$depth < 16 && [string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && [feeds_scan_input $output [expr {$depth + 1}]]} {
          return 1
        }
      }
    }
    return 0
  }
  set on_scan_inputs 0
  foreach buffer $buffers {
    set net [[[$block findInst [lindex $buffer 0]] findITerm Y] getNet]
    if {[feeds_scan_input $net 0]} {
      incr on_scan_inputs
    }
  }

  lappend lines "" "Top chain segments"
  lappend lines [format "%-65s %8d" "links between flops of the segments" $segment_links]
  lappend lines [format "%-65s %8d" "links that cross between the strip's branches" $crossings]
  lappend lines [format "%-65s %8d" "fewest crossings, one less than the branches of each segment" \
    [expr {$touched - $CORE_CHAINS}]]
  lappend lines [format "%-65s %8d" "hold buffers on the scan inputs of top flops" $on_scan_inputs]
}

set report [open $report_path w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

if {[llength $unplaced] > 0} {
  puts "ERROR [llength $unplaced] hold buffers fall in no class"
  exit 1
}
