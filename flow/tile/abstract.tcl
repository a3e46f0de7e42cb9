# ============================================================================
# abstract.tcl
# Abstract view of the placed tile for the top
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

# The top floorplans against this view until the tile is routed, so it
# carries the pins and supply straps of the placed tile.
read_db [file join $results_dir place.odb]
write_abstract_lef -bloat_occupied_layers [file join $results_dir ufd_tile.lef]
