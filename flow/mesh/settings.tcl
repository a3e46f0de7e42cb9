# ============================================================================
# settings.tcl
# Flow settings of the mesh top, by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Design and libraries
# ----------------------------------------------------------------------------

set DESIGN_NAME                         ufd_mesh
set NUM_CORES                           4
set PLATFORM_DIR                        $::env(PLATFORM_DIR)
set RESULTS_DIR                         $::env(RESULTS_DIR)

# Procedures that wrap the router's own options
source $::env(PNR_HOOKS)

set TECH_LEF                            $PLATFORM_DIR/lef/asap7_tech_1x_201209.lef
set SC_LEF [list \
  $PLATFORM_DIR/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $PLATFORM_DIR/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $PLATFORM_DIR/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set SRAM_LEF                            $PLATFORM_DIR/lef/fakeram_256x64.lef
set SRAM_LIB                            $PLATFORM_DIR/lib/NLDM/fakeram_256x64.lib
set MAKE_TRACKS                         $PLATFORM_DIR/openRoad/make_tracks.tcl
set SET_RC_TCL                          $PLATFORM_DIR/setRC.tcl

# Cell libraries by corner. The SRAM has one view, which every corner takes.
set CORNER_TAGS {slow SS typical TT fast FF}
foreach {corner tag} $CORNER_TAGS {
  set CORNER_LIB_FILES($corner) {}
  foreach vt {R L SL} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend CORNER_LIB_FILES($corner) $PLATFORM_DIR/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_${date}.lib.gz
    }
    lappend CORNER_LIB_FILES($corner) $PLATFORM_DIR/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
  }
}
set WC_LIB_FILES                        $CORNER_LIB_FILES(slow)

set TILE_MASTER                         ufd_tile
set SRAM_MASTER                         fakeram_256x64
set TILE_NAME_PATTERN                   {u_tile_r([0-9]+)_c([0-9]+)}
set SRAM_NAME_PATTERN                   {u_sram_r([0-9]+)_c([0-9]+)_(even|odd)}
set TILE_ROWS                           4
set TILE_COLUMNS                        2

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Utilization counts the standard cells of both levels and the SRAMs.
set CORE_UTILIZATION                    52
# Core width of the outline frozen at release 1.1, which the die limit holds
set OUTLINE_CORE_WIDTH                  248.238
set CORE_MARGIN                         2.16
set PLACE_SITE                          asap7sc7p5t

# ----------------------------------------------------------------------------
# Macro placement
# ----------------------------------------------------------------------------

set TILE_ROW_CHANNEL                    10.0
set TILE_COLUMN_CHANNEL                 8.6
set CHANNEL_LIMIT                       12.0
set FLANK_GAP                           4.0
# SRAMs stack two M4 pitches apart. Each SRAM blocks M4 over its whole
# outline, and wide M4 needs 72 nm of spacing: abutted, the VDD pin on the
# top edge of one stood 48 nm from the VSS pin of the next (40 router
# markers in r024), and one pitch apart the blockages did (28).
set SRAM_GAP                            0.096
set SRAM_ROW_REACH                      15.0
set NORTH_STRIP                         2.16
set WEST_TILE_ORIENT                    R0
set EAST_TILE_ORIENT                    MY
set WEST_SRAM_ORIENT                    MY
set EAST_SRAM_ORIENT                    R0

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set IO_PLACER_H                         M4
set IO_PLACER_V                         M5
set CLOCK_PORT                          clk
set CLOCK_PIN_CLEARANCE                 2.0
set PIN_MIN_DISTANCE                    4
set PIN_GROUPS {
  s_axis_syn_*
  m_axis_cor_*
  ring_*
  scan_*
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set TAP_CELL_NAME                       TAPCELL_ASAP7_75t_R
set TAP_DISTANCE                        25
set MACRO_ROWS_HALO_X                   1.08
set MACRO_ROWS_HALO_Y                   0.54

set BUMP_PITCH                          50.0
set BUMP_LANDING                        16.0

# Straps come in VSS and VDD pairs. The columns are the layer, the width,
# the pitch of a pair and the centre of the first strap. M8 and M9 take
# their offsets from the bump array. Their pairs repeat every 5 um, and
# 1.4 um leaves the 1.0 um that the kit's rules ask between straps wider
# than 1 um; at a 10 um pitch the top's drop was 1.87% on VSS (r014).
set CORE_STRAPS {
  M5    0.120    5.40    1.50
  M6    0.288    5.40    1.50
  M7    0.544    5.40    1.50
  M8    1.400    5.00    bump
  M9    1.400    5.00    bump
}
set SRAM_STRAPS {
  M5    0.120    2.16    0.26
  M6    0.288    2.16    1.02
}

# Cut pitches that the sign-off deck accepts above M6
set M6_M7_CUT_PITCH                     0.078
set M8_M9_CUT_PITCH                     0.114

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set SCAN_ENABLE_PORT                    scan_en
set SCAN_IN_PORT                        scan_in
set SCAN_OUT_PORT                       scan_out
set CORE_CLOCK_PORT                     clk
set RING_CLOCK_PORT                     ring_clk
set CORE_CHAINS                         16
set RING_CHAIN                          16
set LOCKUP_CELL                         DLLx1_ASAP7_75t_R

# The flop that closes a core chain drives its scan output, which must be
# known once reset ends (the four-state run), so it is taken among the
# flops that synthesis names as reset ones. A data register without reset
# there left scan_out[1] unknown after reset (r045).
set SCAN_TAIL_PATTERN                   {*$_SDFF*}
set SCAN_FLOP_MAP {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}

# Synchronizer stages and the two handshake requests, which scan_mode
# holds, keep their plain flops and stay out of the chains.
set SCAN_EXCLUDED {
  *.u_sync.stage1_q*
  *.u_sync.stage2_q*
  *.u_sync_*.stage1_q*
  *.u_sync_*.stage2_q*
  u_ring_node.cfg_req_q*
  u_ring_node.status_req_q*
}

# Every core chain passes the tiles in this order, given as row,column. It
# climbs the west column and comes down the east one, so both of its ends
# lie near the south edge.
set TILE_CHAIN_ORDER                    {3,0 2,0 1,0 0,0 0,1 1,1 2,1 3,1}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set MIN_ROUTING_LAYER                   M2
set MAX_ROUTING_LAYER                   M7
set PLACE_DENSITY                       0.60
set GPL_TIMING_DRIVEN                   1
set CELL_PAD_IN_SITES_GLOBAL_PLACEMENT  1
set CELL_PAD_IN_SITES_DETAIL_PLACEMENT  0

# The gated registers of the top lie within this distance of the median
# of their gate's registers; the widest half, a packer group, spans 40 um.
set GATED_REGISTER_REACH                30.0

# Repairs at placement take no SLVT cells, which the SLVT share keeps for
# the paths that need them.
set DONT_USE_CELLS                      {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* *_ASAP7_75t_SL}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The trunk climbs the central channel from the clock pin to an H of taps,
# one at each tile row. Each tap feeds the row's two tiles, and a branch
# along the row channels feeds the SRAM pairs on the flanks. The longest
# trunk wire sets where repeaters go. A flank buffer stands at the inset
# from its SRAM pair's clock pins, on the free row stretch nearest to that
# place within the reach.
set TRUNK_CELL                          BUFx16f_ASAP7_75t_R
set BRANCH_CELL                         BUFx12f_ASAP7_75t_R
set SRAM_CLOCK_CELL                     BUFx12f_ASAP7_75t_R
set CLOCK_DELAY_CELL                    BUFx2_ASAP7_75t_R
set TRUNK_SEGMENT                       100.0
set FLANK_BUFFER_INSET                  2.0
set FLANK_BUFFER_REACH                  5.0
set CLOCK_TREE_CELLS                    {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set CLOCK_ROOT_CELL                     BUFx12f_ASAP7_75t_R
set CLOCK_MAX_SKEW                      30
set CLOCK_GATE_MASTERS                  ICG*
set CLOCK_GATE_CLOCK                    CLK
set CLOCK_GATE_OUTPUT                   GCLK
set CLOCK_GATE_CELLS                    {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R}
set CLOCK_GATE_LEAF_CELLS               {BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
set CLOCK_LEAF_CELL                     BUFx12f_ASAP7_75t_R
set CLOCK_LEAF_SINKS                    32
# Branch cells of the strip, one for each kind of sink on each side
set STRIP_BRANCH_PATTERN                {^clk_strip_(west|east)_[a-z]+$}

# The SRAMs and the top's own registers are balanced, on late arrivals at
# the slow corner, to the tile's registers: the arrival at the tile's clock
# pin plus the tree inside the tile, which its slow view gives.
set CLOCK_BALANCE_TOLERANCE             8

# Each gated half takes its data straight from ungated registers of its
# unit (the ingress's input stage, the packer's capture), so the gated
# branches aim this much before the ungated ones, which aim at the tiles'
# mean. Gated halves 7 to 12 ps after the ungated registers took 1,165
# hold buffers at global route (r036), and ungated registers aimed 10 ps
# after the target left the packer's capture 17 ps behind the tiles at FF
# (r038).
set CLOCK_GATED_LEAD                    5

# The ungated registers that take tile outputs (the packer's capture) have
# a branch of their own on each side, which aims this much before the
# tiles' mean. The top's path to them has more wire than the tiles' trees,
# and wire delay does not shrink at FF as cells do: balanced at SS, 94 of
# the 201 takers lagged the tiles' registers by more than the 10 ps that
# the integration notes (section 4.1) assume at FF, by up to 12.5 ps
# (r039).
set CLOCK_TAKER_LEAD                    8

# The tile's slow view gives the tree delay to its latest register, without
# derate, 202.1 ps at the trunk's slew. Flat at SS with the derate, the
# tiles' registers average 194.8 ps after their clock pins (437.5 against
# 242.7 ps, r034), so the target of the top's registers is the view's
# figure less the difference.
set TILE_MEAN_BELOW_LATEST              7.3

# The placement estimate reads the strip's branches later, against the
# tiles, than the flow's extraction does, by 8.7 ps in r035, 3.9 ps in
# r042 and -4.8 ps in r045, as the routes of the strip's clock nets vary.
# The branches aim the mean of the three after the tiles' mean, which
# leaves about 7 ps either way of the 10 ps that the balance allows.
set STRIP_ESTIMATE_MARGIN               2.6

# The last delay cell in front of the strip's cell is chosen from these,
# for the delay that brings the top's registers closest to the target.
set CLOCK_TRIM_CELLS {
  BUFx2_ASAP7_75t_R
  BUFx3_ASAP7_75t_R
  BUFx4_ASAP7_75t_R
  BUFx6f_ASAP7_75t_R
}

# The SRAMs are clocked early, by a lead over the tile's registers within
# this window on the tree's own estimate, so that the requests from the
# tiles meet the SRAM's 50 ps of hold with few buffers and the read data
# leaves the SRAM that much sooner. In r023 the pairs that the estimate
# put 4 to 9 ps behind the target took 5 hold buffers in all, and those
# 20 ps behind it about 1,700, so every pair must lead by 30 ps. The
# routed lead at SS ran about 30 ps above the estimate (38 to 54 against
# 66 to 86 ps, r025), and the SRAM's earliest read, 196 ps after its
# clock at every corner, must reach the tile no earlier than its 90 ps
# min budget and 10 ps of variation, so the routed lead stays under
# 96 ps and the estimate under 64.
set SRAM_CLOCK_LEAD_MIN                 30
set SRAM_CLOCK_LEAD_MAX                 64

# Sizes that an SRAM pair's branch cell may take where a delay cell would
# make the pair late, strongest first.
set SRAM_BRANCH_CELLS {
  BUFx12f_ASAP7_75t_R
  BUFx10_ASAP7_75t_R
  BUFx8_ASAP7_75t_R
  BUFx6f_ASAP7_75t_R
  BUFx5_ASAP7_75t_R
  BUFx4f_ASAP7_75t_R
}

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

set TIMING_CORNERS                      {slow fast}
set MODE_SDC [dict create \
  func  $::env(FUNC_SDC) \
  shift $::env(SHIFT_SDC)]
set SETUP_SLACK_MARGIN                  20

# Electrical repair after the tree keeps this share of each slew limit in
# hand, for the detours that routing adds: without it, four to nine data
# pins of the routed top were over the 320 ps limit (r035, r036).
set SLEW_MARGIN                         20
set HOLD_SLACK_MARGIN                   15

# Setup slack that every hold repair of the top leaves in hand, in ps.
# Without it the tree stage's repair put two buffers ahead of the whole
# fanout of s_axis_syn_tvalid for the hold of one register, and the top's
# worst setup fell to +48.1 ps (r045), where release 1.2 signed off at
# +82.0 ps.
set HOLD_SETUP_MARGIN                   80

# The ECO round on extracted wires aims at what sign-off asks. Its hold
# margin covers sign-off's extraction, which read the top's input-port
# hold at FF up to 6.1 ps worse than the flow's, with the constraints read
# after extraction in both (design review, section 8). Routed detours left
# a tile's write-data output driving 40 fF, 17 ps over the 320 ps slew
# limit at SS (r041), so a net over its limit gets a buffer beside its
# driver.
set ECO_SLEW_BUFFER                     BUFx4_ASAP7_75t_R
set ECO_SETUP_MARGIN                    5
set ECO_HOLD_MARGIN                     7

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set MIN_CLOCK_ROUTING_LAYER             M4
set ROUTING_LAYER_ADJUSTMENT            0.15
set RCX_RULES                           $PLATFORM_DIR/rcx_patterns.rules

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------

# Each threshold flavour needs fill of its own implant.
set FILL_CELLS {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend FILL_CELLS ${cell}_ASAP7_75t_$vt
  }
}

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

# Height of the close picture of the strip's clock, from the die's south
# edge: the strip and the southern tile row's clock pins
set CLOCK_PICTURE_STRIP                 60.0

# ----------------------------------------------------------------------------
# Grid drop estimate
# ----------------------------------------------------------------------------

# The platform leaves M8 and M9 without resistance, which stops the grid
# analysis, so they take the extraction rules' values.
set M8_RESISTANCE                       8.4e-3
set M9_RESISTANCE                       8.9e-3
set SUPPLY_VOLTAGE                      0.70
set SRAM_POWER_MW                       3.0

# A tile counts 1.6 W/mm2 over its outline, a planning figure, until its
# own power run gives the real one.
set TILE_POWER_DENSITY                  1.6
