# ============================================================================
# utilization.tcl
# Cell and core areas of one level's database
# ============================================================================

set database $::env(UTIL_DB)
set figures_path $::env(UTIL_FIGURES)

if {![file readable $database]} {
  error "database $database cannot be read"
}
if {[file extension $database] eq ".def"} {
  foreach lef $::env(UTIL_LEFS) {
    read_lef $lef
  }
  read_def $database
} else {
  read_db $database
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_area <= 0} {
  error "$database has no core area"
}

proc area {master} {
  expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}

# ----------------------------------------------------------------------------
# Cells by kind
# ----------------------------------------------------------------------------

# Taps, end caps, fill and decap are no standard cells of the logic.
set cells 0
set cell_area 0.0
set physical 0
set physical_area 0.0
set blocks [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict update blocks [$master getName] entry {
      if {![info exists entry]} {
        set entry [list 0 0.0]
      }
      set entry [list [expr {[lindex $entry 0] + 1}] [expr {[lindex $entry 1] + [area $master]}]]
    }
  } elseif {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}
            || [string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]} {
    incr physical
    set physical_area [expr {$physical_area + [area $master]}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + [area $master]}]
  }
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

set out [open $figures_path w]
puts $out "design\t[$block getName]"
puts $out "core_area_um2\t[format %.3f $core_area]"
puts $out "cells\t$cells"
puts $out "cell_area_um2\t[format %.3f $cell_area]"
puts $out "physical_cells\t$physical"
puts $out "physical_area_um2\t[format %.3f $physical_area]"
dict for {name entry} $blocks {
  puts $out "block\t$name\t[lindex $entry 0]\t[format %.3f [lindex $entry 1]]"
}
close $out
puts "figures of [$block getName] from $database in $figures_path"
