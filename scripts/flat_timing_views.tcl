# ============================================================================
# flat_timing_views.tcl
# Netlist and parasitics of one level's database
# ============================================================================

# Stand-in views for the flat checks while sign-off has not extracted the
# layouts. A routed level is extracted and a placed one estimated. Either
# serves every corner, because the kit has one set of wire values.

set database   $::env(VIEW_DB)
set out_dir    $::env(VIEW_DIR)
set platform   $::env(PLATFORM_DIR)
file mkdir $out_dir

foreach lib $::env(VIEW_LIBERTY) {
  read_liberty $lib
}
read_db $database
source $platform/setRC.tcl

set block [ord::get_db_block]
if {[llength [$block getInsts]] == 0} {
  error "$database holds no instances"
}

write_verilog [file join $out_dir final.v]

set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set spef [file join $out_dir parasitics.spef]
if {$routed} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  set method "extracted from the routes"
} else {
  estimate_parasitics -placement -spef_file $spef
  set method "estimated from the placement"
}
if {![file exists $spef] || [file size $spef] == 0} {
  error "no parasitics written to $spef"
}
set note [open [file join $out_dir parasitics.txt] w]
puts $note "parasitics of $database $method"
close $note
puts "views of [$block getName] from $database in $out_dir"
