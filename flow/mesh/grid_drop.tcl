# ============================================================================
# grid_drop.tcl
# Early static drop of the top's grid from the bumps
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $NUM_CORES

foreach lib $WC_LIB_FILES {
  read_liberty $lib
}
read_liberty $SRAM_LIB
read_db $RESULTS_DIR/5_2_detail.odb
read_sdc $::env(SDC_FILE)
source $SET_RC_TCL

# Upper metal resistance
set_layer_rc -layer M8 -resistance $M8_RESISTANCE
set_layer_rc -layer M9 -resistance $M9_RESISTANCE

# Macro power
# The SRAMs draw the figure that the drop analysis counts for them, and the
# tiles the planning density over their outline.
set block [ord::get_db_block]
set macro_power 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $SRAM_MASTER} {
    set power [expr {$SRAM_POWER_MW * 1e-3}]
  } elseif {[$master getName] eq $TILE_MASTER} {
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set power [expr {$TILE_POWER_DENSITY * $area * 1e-6}]
  } else {
    continue
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $power
  set macro_power [expr {$macro_power + $power}]
}
puts [format "macro power %.1f mW" [expr {$macro_power * 1e3}]]

# Drop from the bump feed points
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $RESULTS_DIR/bumps_$net.vsrc \
    -voltage_file $RESULTS_DIR/reports/drop_$net.csv
}
