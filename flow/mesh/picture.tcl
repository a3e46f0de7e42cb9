# ============================================================================
# picture.tcl
# Pictures of the mesh top at one stage
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_lef $TECH_LEF
foreach lef $SC_LEF {
  read_lef $lef
}
read_lef $SRAM_LEF
read_lef $::env(TILE_LEF)
read_def $::env(DEF_FILE)
set stage $::env(PICTURE_STAGE)

# Cells and signal wires
# Display options carry over from one picture to the next, so each picture
# sets every option that it depends on.
save_image -width 2000 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $RESULTS_DIR/ufd_mesh_$stage.png

# Power grid
# The M1 and M2 rails would cover the straps at this scale.
save_image -width 2000 \
  -display_option {Nets/Power true} \
  -display_option {Nets/Ground true} \
  -display_option {Layers/M1 false} \
  -display_option {Layers/M2 false} \
  $RESULTS_DIR/ufd_mesh_${stage}_grid.png

# Clock tree
# The tree's nets are found from the clock port through its buffers and
# clock gates and marked as clock nets for this picture alone, so that
# only they are drawn, with the tree's cells selected over the floorplan.
if {$stage eq "route"} {
  set block [ord::get_db_block]
  set pending [list [[$block findBTerm $CLOCK_PORT] getNet]]
  set seen [dict create]
  set cells {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    $net setSigType CLOCK
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|HB|ICG|CKINV)} $master]} {
        continue
      }
      if {[string match ICG* $master] && [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      lappend cells [$inst getName]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  puts "clock tree: [dict size $seen] nets, [llength $cells] cells"
  foreach name $cells {
    select -type Inst -name $name -highlight 0
  }
  save_image -width 2000 \
    -display_option {Instances/StdCells/* false} \
    -display_option {Instances/Physical/* false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Clock true} \
    -display_option {Layers/M1 true} \
    -display_option {Layers/M2 true} \
    $RESULTS_DIR/ufd_mesh_clock.png

  # The strip and the southern tile row, closer
  set die [$block getDieArea]
  set strip_top [expr {[ord::dbu_to_microns [$die yMin]] + $CLOCK_PICTURE_STRIP}]
  save_image -width 2000 -area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
      [ord::dbu_to_microns [$die xMax]] $strip_top] \
    -display_option {Instances/StdCells/* true} \
    -display_option {Instances/Physical/* false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Clock true} \
    $RESULTS_DIR/ufd_mesh_clock_strip.png
}
