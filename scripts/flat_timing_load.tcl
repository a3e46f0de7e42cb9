# ============================================================================
# flat_timing_load.tcl
# Flat mesh with its tiles, for one corner
# ============================================================================

# The top's netlist is linked with the tile's netlist under every tile
# instance, and each level's parasitics are read at its own place in the
# hierarchy. Every input comes from the environment.

proc flat_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc flat_file {name} {
  set path [flat_env $name]
  if {![file readable $path]} {
    error "$name names $path, which cannot be read"
  }
  return $path
}

set flat_top        [flat_env FLAT_TOP]
set flat_tile_cell  [flat_env FLAT_TILE_CELL]
set flat_tile_count [flat_env FLAT_TILE_COUNT]
set flat_clocks     [flat_env FLAT_CLOCKS]
set flat_out        [flat_env FLAT_OUT]
file mkdir $flat_out

if {$flat_clocks ni {propagated ideal}} {
  error "FLAT_CLOCKS is $flat_clocks, not propagated or ideal"
}

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------

foreach lib [flat_env FLAT_LIBERTY] {
  if {![file readable $lib]} {
    error "Liberty file $lib cannot be read"
  }
  read_liberty $lib
}

read_verilog [flat_file FLAT_TILE_NETLIST]
read_verilog [flat_file FLAT_TOP_NETLIST]
link_design -hier $flat_top

set flat_tiles [get_cells -hierarchical -filter "ref_name == $flat_tile_cell"]
if {[llength $flat_tiles] != $flat_tile_count} {
  error "the top holds [llength $flat_tiles] instances of $flat_tile_cell, not $flat_tile_count"
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

set flat_top_spef  [flat_file FLAT_TOP_SPEF]
set flat_tile_spef [flat_file FLAT_TILE_SPEF]

proc read_flat_parasitics {} {
  read_spef $::flat_top_spef
  foreach tile $::flat_tiles {
    read_spef -path [get_full_name $tile] $::flat_tile_spef
  }
}

read_flat_parasitics

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# With a built tree the port budgets count from the mean arrival at the
# registers, which needs the parasitics before the constraints are read.
# The port loads that the constraints set are timed right only once the
# top's parasitics are read again.
if {$flat_clocks eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc [flat_file FLAT_SDC]
if {$flat_clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}
read_spef $flat_top_spef
