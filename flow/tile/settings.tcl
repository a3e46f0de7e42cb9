# ============================================================================
# settings.tcl
# Stage values of the tile's physical flow
# ============================================================================

# ----------------------------------------------------------------------------
# Kit and libraries
# ----------------------------------------------------------------------------

set DESIGN_NAME                        ufd_tile
set PLATFORM_DIR                       $::env(PLATFORM_DIR)
set TECH_LEF                           $PLATFORM_DIR/lef/asap7_tech_1x_201209.lef
set VT_LIST                            {LVT RVT SLVT}
set VT_TAGS                            {L R SL}
set RCX_RULES                          $PLATFORM_DIR/rcx_patterns.rules

set SC_LEF {}
foreach tag $VT_TAGS {
  lappend SC_LEF $PLATFORM_DIR/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

# Libraries of each timing corner by its name. The placement stages time
# the slow corner alone, the later ones the slow and fast corners together.
set CORNER_CODES {
  slow     SS
  typical  TT
  fast     FF
}
set CORNER_LIBS [dict create]
foreach {name code} $CORNER_CODES {
  foreach vt $VT_LIST {
    dict lappend CORNER_LIBS $name \
      $PLATFORM_DIR/lib/NLDM/asap7sc7p5t_AO_${vt}_${code}_nldm_211120.lib.gz \
      $PLATFORM_DIR/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${code}_nldm_220122.lib.gz \
      $PLATFORM_DIR/lib/NLDM/asap7sc7p5t_OA_${vt}_${code}_nldm_211120.lib.gz \
      $PLATFORM_DIR/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${code}_nldm_211120.lib.gz \
      $PLATFORM_DIR/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
  }
}
set LIB_FILES [dict get $CORNER_LIBS slow]
set REPAIR_CORNERS                     {slow fast}

# Cells that no stage may add: the kit's narrow cells, clock gates and
# flops without a scan twin.
set DONT_USE_CELLS {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  ICG*
  DFFHQx4*
  DFFLQx4*
  DFFASRHQN*
}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Aspect ratio is height over width, so 0.75 gives the 4:3 tile.
set CORE_UTILIZATION                   58
# The outline was frozen at release 1.1 from the 3,919.8 um2 of its
# synthesized tile, and the die limit holds it, so the core is sized from
# that area and later netlists start a little above 58%.
set OUTLINE_CELL_AREA                  3919.8
set CORE_ASPECT_RATIO                  0.75
set CORE_MARGIN                        1.08
set PLACE_SITE                         asap7sc7p5t
set ROW_HEIGHT                         0.270
set SITE_WIDTH                         0.054
set TAP_CELL_NAME                      TAPCELL_ASAP7_75t_R
set TIELO_CELL_AND_PORT                TIELOx1_ASAP7_75t_R/L
set TIEHI_CELL_AND_PORT                TIEHIx1_ASAP7_75t_R/H
set TIE_SEPARATION                     2
set TAP_DISTANCE                       25
set MIN_ROUTING_LAYER                  M2
set MAX_ROUTING_LAYER                  M6

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# The M5 and M6 pitches set the tile's own drop. Halving either still
# leaves every link pin a free track, because pins are placed between
# the straps that these values give.
set PDN_RAIL_WIDTH                     0.018
set PDN_M5_WIDTH                       0.120
set PDN_M5_SPACING                     0.072
set PDN_M5_PITCH                       5.400
set PDN_M5_OFFSET                      0.300
set PDN_M6_WIDTH                       0.288
set PDN_M6_SPACING                     0.096
set PDN_M6_PITCH                       5.400
set PDN_M6_OFFSET                      0.513

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set TILE_COLUMNS                       8
set TILE_ROWS                          6
set LINK_W                             18
set LINK_PIN_LAYER                     M5
set INNER_OUT_LAYER                    M4
set INNER_IN_LAYER                     M6
set OUTER_PIN_LAYER                    M4
set CLOCK_PIN_LAYER                    M4
set PIN_DEPTH                          0.240
set STRAP_CLEARANCE                    0.072
set CLOCK_CLEARANCE                    0.500

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set SCAN_CHAINS                        16
set SCAN_ENABLE_PORT                   scan_en
set SCAN_IN_PORT                       scan_in
set SCAN_OUT_PORT                      scan_out
set LOCKUP_CELL                        DLLx1_ASAP7_75t_R

# The flop that closes a chain is taken among the flops that synthesis
# names as reset ones, so that the scan output is known once reset ends.
set SCAN_TAIL_PATTERN                  {*$_SDFF*}
set SCAN_FLOP_MAP {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
  DFFLQNx1 SDFLx1
  DFFLQNx2 SDFLx2
  DFFLQNx3 SDFLx3
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

set PLACE_DENSITY                      0.65
set CELL_PAD_IN_SITES_GLOBAL_PLACEMENT 0

# ----------------------------------------------------------------------------
# Detailed placement and repair
# ----------------------------------------------------------------------------

set SETUP_SLACK_MARGIN                 0
set TNS_END_PERCENT                    100
# Goal of the stage, in ps like the libraries: 5% of the 1.25 ns period.
set PLACED_WNS_LIMIT                   -62

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The platform estimates clock wires at M2's resistance, nearly three times
# M5's, so the tree is estimated on M5 and routed from M4 up.
set CLOCK_WIRE_LAYER                   M5
set MIN_CLOCK_LAYER                    M4
set CTS_ROOT_BUFFER                    BUFx24_ASAP7_75t_L
set CTS_BUFFERS                        {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set CTS_CLUSTER_SIZE                   24
set CTS_CLUSTER_DIAMETER               20
set CTS_MAX_SKEW                       30
# Tile clock pin to registers at the slow corner with the late derate
set INSERTION_LIMIT                    265

# Setup slack kept in hand after the tree for what the routes will add, in ps
set CTS_SETUP_MARGIN                   15

# Hold is repaired at both corners with this much in hand, in ps. It
# covers the ECO's margin below and the 2 to 4 ps by which extraction
# lowered the worst hold at FF after the tree (r044). Ends that meet it
# get no buffer.
set HOLD_SLACK_MARGIN                  10

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Share of each layer's tracks held back from the global router
set GRT_LAYER_ADJUSTMENTS {
  M2-M6    0.25
}
# Setup slack that the repair on global routes keeps in hand, in ps. The
# router reads wires 8% heavier than sign-off's extraction, about 12 ps
# on the tile's longest paths, and a repair that ran only below 0 ps left
# them 20 ps short of release 1.2's sign-off slack (r044).
set GROUTE_SETUP_MARGIN                15
# Detailed routing starts only from setup slack above this, in ps
set ROUTE_WNS_LIMIT                    -25

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------

# Slack in ps that the routed tile must keep at its own extraction, or the
# ECO repairs it. Both keep a little for sign-off's extraction, which read
# the tile's hold at FF up to 3.5 ps worse than the flow's (design review,
# section 8).
set ECO_SETUP_MARGIN                   5
set ECO_HOLD_MARGIN                    6

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Each threshold flavor has its own implant, so every flavor brings its own
# fillers.
set FILL_CELLS {}
foreach tag $VT_TAGS {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend FILL_CELLS ${cell}_ASAP7_75t_$tag
  }
}
