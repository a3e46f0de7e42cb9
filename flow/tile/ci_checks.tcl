# ============================================================================
# ci_checks.tcl
# Constraint, macro and supply checks of a placed stage
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

read_libraries
read_db [file join $results_dir $::env(STAGE).odb]

set block    [ord::get_db_block]
set failures {}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Every warning while the constraints are read fails the stage, so that a
# name that matches nothing is caught where it was written.
tee -quiet -variable sdc_messages [list read_sdc $::env(SDC_FILE)]
foreach line [split $sdc_messages "\n"] {
  if {[regexp -nocase {warning|error} $line]} {
    lappend failures "constraints: $line"
  }
}

source $PLATFORM_DIR/setRC.tcl
estimate_parasitics -placement
tee -quiet -variable setup_messages {check_setup -verbose -unconstrained_endpoints}
set unconstrained [lsearch -all -inline -not -exact [split [string trim $setup_messages] "\n"] ""]
if {[llength $unconstrained] > 0} {
  lappend failures "unconstrained endpoints: [lrange $unconstrained 0 9]"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set die    [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach macro $macros {
  set box  [$macro getBBox]
  set name [$macro getName]
  if {![$macro isPlaced]} {
    lappend failures "macro $name is not placed"
    continue
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "macro $name lies outside the die"
  }
  foreach other $macros {
    set rival [$other getBBox]
    if {$other != $macro
        && [$box xMin] < [$rival xMax] && [$rival xMin] < [$box xMax]
        && [$box yMin] < [$rival yMax] && [$rival yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
}

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------

set open_supply {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL"} {
      lappend open_supply "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open_supply] > 0} {
  lappend failures "[llength $open_supply] supply pins unconnected: [lrange $open_supply 0 9]"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set report [open [file join $reports_dir ci_checks.rpt] w]
puts $report [format "%-26s %s" "stage" $::env(STAGE)]
puts $report [format "%-26s %s" "constraints" $::env(SDC_FILE)]
puts $report [format "%-26s %d" "macros" [llength $macros]]
puts $report [format "%-26s %d" "failures" [llength $failures]]
foreach failure $failures {
  puts $report "FAIL $failure"
}
close $report

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  error "[llength $failures] stage checks failed"
}
puts "stage checks passed"
