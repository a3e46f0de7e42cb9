# ============================================================================
# pnr_hooks.tcl
# Router commands behind the flow's own procedures
# ============================================================================

# Tree builder options
# The router's tree builder bounds skew with an option of its own, and may
# copy clock gates where the equivalence check can prove the copies.
proc tree_options {max_skew copy_gates} {
  set options {}
  if {$copy_gates} {
    lappend options -clone_clock_gates
  }
  lappend options -max_skew $max_skew
  return $options
}

# Extraction for the timer
# The router hands the wires to its timer without coupling lists, and a
# fault of the layout only warns.
proc extract_for_timing {rules} {
  extract_parasitics -for_timing -ext_model_file $rules
}

# Rule check count
# The router prints the count of its check on the layout, and writes the
# violations themselves to the report.
proc rule_check_count {report} {
  file delete $report
  tee -variable text [list drt::check_drc -output_file $report]
  if {![file exists $report] || ![regexp {check_drc: (\d+) violations?} $text -> count]} {
    error "the rule check gave no count or wrote no report to $report"
  }
  return $count
}

# Hold repair options
# The router's hold repair keeps slack in hand at ends that already meet
# the margin, and so pads them whenever it runs. This option has it mend
# the ends under the margin alone.
proc hold_repair_options {} {
  return {-hold_missed_only}
}
