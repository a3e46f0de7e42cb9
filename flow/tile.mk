# =============================================================================
# tile.mk
# Physical flow stages of the tile to GDS and its views
# =============================================================================

# -----------------------------------------------------------------------------
# Inputs and folders
# -----------------------------------------------------------------------------

TILE_DIR          ?= build/ufd_tile
TILE_FLOW         := flow/tile
TILE_NETLIST      ?= $(or $(TILE_SYNTH),build/synth/ufd_tile)/synth.v
TILE_FLOW_SDC     ?= constraints/ufd_tile_func.sdc
TILE_SHIFT_SDC    ?= constraints/ufd_tile_shift.sdc
TILE_SDC_FILES    ?= $(or $(TILE_SDC),$(TILE_FLOW_SDC))
OPENROAD          ?= openroad
FLOW_HOME         ?= /opt/orfs/flow
PLATFORM_DIR      ?= $(FLOW_HOME)/platforms/asap7

TILE_LEF_FILES = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                 $(foreach tag,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)

TILE_SCRIPTS_BASE := $(TILE_FLOW)/load.tcl $(TILE_FLOW)/settings.tcl $(TILE_SDC_FILES) $(TILE_SHIFT_SDC) $(PNR_HOOKS)

TILE_ENV = PLATFORM_DIR=$(PLATFORM_DIR) \
           RESULTS_DIR=$(TILE_DIR) \
           REPORTS_DIR=$(TILE_DIR)/reports \
           SYNTH_NETLIST_FILES=$(TILE_NETLIST) \
           SDC_FILE=$(TILE_FLOW_SDC) \
           SHIFT_SDC_FILE=$(TILE_SHIFT_SDC) \
           PNR_HOOKS=$(PNR_HOOKS)

# Runs one stage script and keeps its log.
define tile_stage
	@mkdir -p $(TILE_DIR)/logs
	$(TILE_ENV) $(2) $(PNR) $(PNR_OPTS) $(TILE_FLOW)/$(1).tcl > $(TILE_DIR)/logs/$(1)$(3).log 2>&1 \
	  || { tail -n 20 $(TILE_DIR)/logs/$(1)$(3).log; exit 1; }
endef

# Each stage reruns when the content of one of its inputs changes, which
# its stamp records, and not on a newer date alone.
TILE_STAMPS = floorplan power pins scan_swap global_place scan_stitch place \
              groute route eco final

$(foreach stage,$(TILE_STAMPS),$(TILE_DIR)/$(stage).sha): FORCE
	$(content_stamp)

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

$(TILE_DIR)/floorplan.sha: $(TILE_NETLIST) $(TILE_FLOW)/floorplan.tcl $(TILE_SCRIPTS_BASE)
$(TILE_DIR)/floorplan.odb: $(TILE_DIR)/floorplan.sha
	$(call tile_stage,floorplan)

# The grid comes ahead of the pins, which are placed between its straps.
$(TILE_DIR)/power.sha: $(TILE_DIR)/floorplan.odb $(TILE_FLOW)/power.tcl $(TILE_SCRIPTS_BASE)
$(TILE_DIR)/power.odb: $(TILE_DIR)/power.sha
	$(call tile_stage,power)

$(TILE_DIR)/pins.sha: $(TILE_DIR)/power.odb $(TILE_FLOW)/pins.tcl $(TILE_SCRIPTS_BASE)
$(TILE_DIR)/pins.odb: $(TILE_DIR)/pins.sha
	$(call tile_stage,pins)

$(TILE_DIR)/scan_swap.sha: $(TILE_DIR)/pins.odb $(TILE_FLOW)/scan_swap.tcl $(TILE_SCRIPTS_BASE)
$(TILE_DIR)/scan_swap.odb: $(TILE_DIR)/scan_swap.sha
	$(call tile_stage,scan_swap)

$(TILE_DIR)/global_place.sha: $(TILE_DIR)/scan_swap.odb $(TILE_FLOW)/global_place.tcl $(TILE_SCRIPTS_BASE)
$(TILE_DIR)/global_place.odb: $(TILE_DIR)/global_place.sha
	$(call tile_stage,global_place)

$(TILE_DIR)/scan_stitch.sha: $(TILE_DIR)/global_place.odb $(TILE_FLOW)/scan_stitch.tcl $(TILE_SCRIPTS_BASE)
$(TILE_DIR)/scan_stitch.odb: $(TILE_DIR)/scan_stitch.sha
	$(call tile_stage,scan_stitch)

$(TILE_DIR)/place.sha: $(TILE_DIR)/scan_stitch.odb $(TILE_FLOW)/detail_place.tcl $(TILE_SCRIPTS_BASE)
$(TILE_DIR)/place.odb: $(TILE_DIR)/place.sha
	$(call tile_stage,detail_place)

$(TILE_DIR)/reports/place_summary.rpt: $(TILE_DIR)/place.odb $(TILE_FLOW)/report.tcl
	$(call tile_stage,report)

# -----------------------------------------------------------------------------
# Clock tree and routing
# -----------------------------------------------------------------------------

$(TILE_DIR)/cts.sha: $(TILE_DIR)/place.odb $(TILE_FLOW)/cts.tcl flow/scan_order.tcl $(TILE_SCRIPTS_BASE) FORCE
	$(content_stamp)

$(TILE_DIR)/cts.odb: $(TILE_DIR)/cts.sha
	$(call tile_stage,cts)

$(TILE_DIR)/groute.sha: $(TILE_DIR)/cts.odb $(TILE_FLOW)/global_route.tcl $(TILE_SCRIPTS_BASE)
$(TILE_DIR)/groute.odb: $(TILE_DIR)/groute.sha
	$(call tile_stage,global_route)

$(TILE_DIR)/route.sha: $(TILE_DIR)/groute.odb $(TILE_FLOW)/detail_route.tcl $(TILE_SCRIPTS_BASE)
$(TILE_DIR)/route.odb: $(TILE_DIR)/route.sha
	$(call tile_stage,detail_route)

# The ECO stage mends what the routed tile still misses at sign-off
# extraction, and passes a clean one through unchanged.
$(TILE_DIR)/eco.sha: $(TILE_DIR)/route.odb $(TILE_FLOW)/eco.tcl $(TILE_SCRIPTS_BASE)
$(TILE_DIR)/eco.odb: $(TILE_DIR)/eco.sha
	$(call tile_stage,eco)

$(TILE_DIR)/final.sha: $(TILE_DIR)/eco.odb $(TILE_FLOW)/finish.tcl $(TILE_SCRIPTS_BASE)
$(TILE_DIR)/final.odb: $(TILE_DIR)/final.sha
	$(call tile_stage,finish)

# The final stage writes its DEF and netlist beside the database.
$(TILE_DIR)/final.def $(TILE_DIR)/final.v &: $(TILE_DIR)/final.odb ;

# A DEF and a netlist of any saved placement stage, for sign-off's early
# check, the floorplan check, the picture and the equivalence check.
$(TILE_DIR)/%.def $(TILE_DIR)/%.v: $(TILE_DIR)/%.odb $(TILE_FLOW)/write_def.tcl
	$(call tile_stage,write_def,STAGE=$*,_$*)

# The gate to detailed routing must refuse a tile whose timing is far from
# met, here the routed tile against an 0.9 ns clock.
test-route-gate-tile: $(TILE_DIR)/cts.odb
	@mkdir -p $(TILE_DIR)/bad_case/route_gate
	ln -sf $(abspath $(TILE_DIR)/cts.odb) $(TILE_DIR)/bad_case/route_gate/cts.odb
	printf 'create_clock -name clk -period 900 [get_ports clk]\nset_case_analysis 0 [get_ports scan_en]\nsource $(TILE_FLOW_SDC:_func.sdc=_common.sdc)\n' \
	  > $(TILE_DIR)/bad_case/route_gate/fast_clock.sdc
	if $(MAKE) --no-print-directory tile-route-gate-bad > $(TILE_DIR)/bad_case/route_gate/make.log 2>&1; then \
	  echo "the route gate passed a tile far from timing"; exit 1; \
	fi
	grep '^Error' $(TILE_DIR)/logs/global_route_bad.log
	@echo "the route gate refused the tile, as it must"

tile-route-gate-bad:
	$(call tile_stage,global_route,RESULTS_DIR=$(TILE_DIR)/bad_case/route_gate REPORTS_DIR=$(TILE_DIR)/bad_case/route_gate SDC_FILE=$(TILE_DIR)/bad_case/route_gate/fast_clock.sdc,_bad)

# -----------------------------------------------------------------------------
# GDS
# -----------------------------------------------------------------------------

KLAYOUT        ?= klayout
TILE_LAYOUT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
TILE_CELL_GDS    = $(foreach tag,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)

# The layout technology names its LEF files relative to the DEF's folder,
# or the merged GDS loses its vias with only a warning.
$(TILE_DIR)/klayout.lyt: $(TILE_LAYOUT_TECH) $(TILE_LEF_FILES)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(TILE_LAYOUT_TECH) \
	  --output $@ --lef-files $(TILE_LEF_FILES) --reference-dir $(TILE_DIR)

# The top reads the GDS while the tile is rebuilt, so it is written under
# another name and renamed once complete.
$(TILE_DIR)/final.gds: $(TILE_DIR)/final.def $(TILE_DIR)/klayout.lyt $(TILE_CELL_GDS)
	$(KLAYOUT) -zz -rd design_name=ufd_tile -rd in_def=$(TILE_DIR)/final.def \
	  -rd in_files="$(TILE_CELL_GDS)" -rd seal_file= -rd layer_map= \
	  -rd out_file=$(TILE_DIR)/final_writing.gds -rd tech_file=$(TILE_DIR)/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TILE_DIR)/logs/gds.log 2>&1 \
	  || { tail -n 20 $(TILE_DIR)/logs/gds.log; exit 1; }
	mv $(TILE_DIR)/final_writing.gds $@

gds-tile: $(TILE_DIR)/final.gds

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

TILE_CORNERS := slow typical fast
TILE_VIEWS   := $(TILE_DIR)/ufd_tile.lef \
                $(foreach corner,$(TILE_CORNERS),$(TILE_DIR)/ufd_tile_$(corner).lib $(TILE_DIR)/ufd_tile_$(corner).spef) \
                $(TILE_DIR)/ufd_tile_func.sdc $(TILE_DIR)/ufd_tile_shift.sdc \
                $(TILE_DIR)/final.v $(TILE_DIR)/final.gds

# Each corner's parasitics and timing view come from a session of its own.
.PRECIOUS: $(TILE_DIR)/views_%.sha
$(TILE_DIR)/views_%.sha: $(TILE_DIR)/final.odb $(TILE_FLOW)/views.tcl $(TILE_SCRIPTS_BASE) FORCE
	$(content_stamp)

$(TILE_DIR)/ufd_tile_%.lib: $(TILE_DIR)/views_%.sha
	$(call tile_stage,views,VIEW_CORNER=$*,_$*)

# The session of a corner's timing view writes its parasitics first.
$(TILE_DIR)/ufd_tile_%.spef: $(TILE_DIR)/ufd_tile_%.lib ;

$(TILE_DIR)/abstract.sha: $(TILE_DIR)/final.odb $(TILE_DIR)/ufd_tile_slow.spef $(TILE_FLOW)/abstract.tcl $(TILE_SCRIPTS_BASE) FORCE
	$(content_stamp)

$(TILE_DIR)/ufd_tile.lef $(TILE_DIR)/ufd_tile_func.sdc $(TILE_DIR)/ufd_tile_shift.sdc &: $(TILE_DIR)/abstract.sha
	$(call tile_stage,abstract)

views-tile: $(TILE_VIEWS)

abstract-tile: $(TILE_DIR)/ufd_tile.lef

# -----------------------------------------------------------------------------
# Supply feed points
# -----------------------------------------------------------------------------

# The tile's drop is fed where the top's M7 straps land on its M6 straps.
# The points are derived from the top's strap pitch and offset, checked
# against the vias of the top's grid, and committed, so this runs only when
# the top's grid or the tile's straps move.
TILE_FEED_POINTS   := signoff/ufd_tile.power.toml
TILE_FEED_INSTANCE  = $(lastword $(subst ., ,$(shell python3 -c 'import json; print(json.load(open("designs/ufd_tile.json"))["bench"]["instance"])')))
MESH_GRID_DB       ?= build/ufd_mesh/4_grid.odb
TILE_FEED_ENV       = MESH_DB=$(MESH_GRID_DB) MESH_SETTINGS=flow/mesh/settings.tcl FEED_INSTANCE=$(TILE_FEED_INSTANCE)

# The mirrored east tiles have landings of their own, which a second run of
# the tile's drop reads.
TILE_FEED_POINTS_EAST   := signoff/ufd_tile_east.power.toml
TILE_FEED_INSTANCE_EAST := u_tile_r0_c1

feed-points-tile:
	$(call tile_stage,feed_points,$(TILE_FEED_ENV) FEED_POINTS_FILE=$(TILE_FEED_POINTS))
	@tail -n 1 $(TILE_DIR)/logs/feed_points.log
	$(call tile_stage,feed_points,$(TILE_FEED_ENV) FEED_INSTANCE=$(TILE_FEED_INSTANCE_EAST) FEED_POINTS_FILE=$(TILE_FEED_POINTS_EAST),_east)
	@tail -n 1 $(TILE_DIR)/logs/feed_points_east.log

# The committed feed points must equal those that the current grids give,
# since the tile's drop passes with stale points that still lie on its own
# straps. Comment lines are left out of the comparison.
TILE_FEED_CHECK     := $(TILE_DIR)/feed_check
TILE_STALE_FEED     := tests/cases/feed_points/stale.toml

check-feed-points-tile: $(MESH_GRID_DB)
	@mkdir -p $(TILE_FEED_CHECK)
	$(call tile_stage,feed_points,$(TILE_FEED_ENV) FEED_POINTS_FILE=$(TILE_FEED_CHECK)/west.toml,_check)
	$(call tile_stage,feed_points,$(TILE_FEED_ENV) FEED_INSTANCE=$(TILE_FEED_INSTANCE_EAST) FEED_POINTS_FILE=$(TILE_FEED_CHECK)/east.toml,_check_east)
	@for pair in $(TILE_FEED_POINTS):west $(TILE_FEED_POINTS_EAST):east; do \
	  committed=$${pair%:*}; current=$(TILE_FEED_CHECK)/$${pair##*:}.toml; \
	  test -s $$committed && test -s $$current || { echo "$$committed or $$current is missing"; exit 1; }; \
	  diff <(grep -v '^#' $$committed) <(grep -v '^#' $$current) > /dev/null || \
	    { echo "$$committed differs from the grids' feed points; make feed-points-tile renews it"; exit 1; }; \
	  echo "$$committed equals the grids' feed points"; \
	done

# The check must refuse a copy with one feed point moved.
$(TILE_STALE_FEED): $(TILE_FEED_POINTS) tests/cases/feed_points/gen_stale.py
	python3 tests/cases/feed_points/gen_stale.py $< $@

test-check-feed-points-tile: $(TILE_STALE_FEED)
	@if $(MAKE) --no-print-directory check-feed-points-tile TILE_FEED_POINTS=$(TILE_STALE_FEED); then \
	  echo "the feed point check passed a stale copy"; exit 1; fi
	@echo "the feed point check refused the stale copy, as it must"

# Straps shifted by a tenth of a micron must miss the top's vias and be
# refused.
test-feed-points-tile:
	@mkdir -p $(TILE_DIR)/bad_case
	if $(MAKE) --no-print-directory tile-feed-points-bad > $(TILE_DIR)/bad_case/feed_points.log 2>&1; then \
	  echo "the feed points passed straps that miss the top's vias"; exit 1; \
	fi
	grep -A2 '^Error' $(TILE_DIR)/logs/feed_points_bad.log
	@echo "the shifted straps were refused, as they must be"

tile-feed-points-bad:
	$(call tile_stage,feed_points,$(TILE_FEED_ENV) FEED_OFFSET_SHIFT=0.1 FEED_POINTS_FILE=$(TILE_DIR)/bad_case/sources.toml,_bad)

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

$(TILE_DIR)/reports/ci_checks.rpt: $(TILE_DIR)/scan_stitch.odb $(TILE_FLOW)/ci_checks.tcl
	$(call tile_stage,ci_checks,STAGE=scan_stitch)

# The stage checks must fail on constraints that name a missing port and
# leave outputs untimed, so such a file is made and must be refused.
$(TILE_DIR)/reports/ci_checks_refused.txt: $(TILE_DIR)/scan_stitch.odb $(TILE_FLOW)/ci_checks.tcl
	@mkdir -p $(TILE_DIR)/bad_case
	printf 'create_clock -name clk -period 1250 [get_ports clk]\nset_input_delay -clock clk 100 [get_ports no_such_port]\n' \
	  > $(TILE_DIR)/bad_case/missing_port.sdc
	if $(MAKE) --no-print-directory tile-ci-checks-bad > $(TILE_DIR)/bad_case/ci_checks.log 2>&1; then \
	  echo "stage checks passed constraints that they must refuse"; exit 1; \
	fi
	grep '^FAIL' $(TILE_DIR)/bad_case/ci_checks.rpt > $@
	cat $@
	@echo "the stage checks refused the bad constraints, as they must"

tile-ci-checks-bad:
	$(call tile_stage,ci_checks,STAGE=scan_stitch REPORTS_DIR=$(TILE_DIR)/bad_case SDC_FILE=$(TILE_DIR)/bad_case/missing_port.sdc,_bad)

TILE_CHECK_ARGS = --settings $(TILE_FLOW)/settings.tcl \
                  --netlist $(TILE_NETLIST) \
                  $(addprefix --lef ,$(TILE_LEF_FILES)) \
                  --pending signoff/pending

# The floorplan check must refuse the small bad tile kept with its
# generator in tests/cases/floorplan.
TILE_BAD_CASE = tests/cases/floorplan

test-check-floorplan: scripts/check_floorplan.py $(TILE_BAD_CASE)/bad_tile.def $(TILE_BAD_CASE)/bad_tile.v
	python3 scripts/check_floorplan.py --expect-fail $(TILE_BAD_CASE)/expected_failures.txt \
	  --def $(TILE_BAD_CASE)/bad_tile.def --netlist $(TILE_BAD_CASE)/bad_tile.v --stitched \
	  --settings $(TILE_FLOW)/settings.tcl $(addprefix --lef ,$(TILE_LEF_FILES))

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

floorplan-tile: $(TILE_DIR)/pins.odb

cts-tile: $(TILE_DIR)/cts.odb

route-tile: $(TILE_DIR)/final.odb

eco-tile: $(TILE_DIR)/eco.odb

# Through global placement and the stitch, for continuous integration.
place-tile-ci: $(TILE_DIR)/reports/ci_checks.rpt $(TILE_DIR)/reports/ci_checks_refused.txt \
               $(TILE_DIR)/scan_stitch.def $(TILE_DIR)/scan_stitch.v test-check-floorplan
	python3 scripts/check_floorplan.py --def $(TILE_DIR)/scan_stitch.def --stitched $(TILE_CHECK_ARGS)

place-tile: $(TILE_DIR)/reports/place_summary.rpt $(TILE_DIR)/place.def
	python3 scripts/check_floorplan.py --def $(TILE_DIR)/place.def --stitched $(TILE_CHECK_ARGS)

picture-tile: $(TILE_DIR)/place.png $(TILE_DIR)/final.png

$(TILE_DIR)/%.png: $(TILE_DIR)/%.def $(TILE_FLOW)/picture.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=$< PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -no_init -no_splash $(TILE_FLOW)/picture.tcl > $(TILE_DIR)/logs/picture_$*.log 2>&1

# Names that the checks in the Makefile read.
TILE_CI_TARGET      := place-tile-ci
TILE_PLACED_DEF     := $(TILE_DIR)/scan_stitch.def
TILE_PLACED_NETLIST := $(TILE_DIR)/scan_stitch.v
FLOORPLAN_CHECK      = python3 scripts/check_floorplan.py --def $(TILE_PLACED_DEF) --stitched $(TILE_CHECK_ARGS)

# A pending row for a floorplan item that passes must fail the check.
test-floorplan-pending: $(TILE_PLACED_DEF)
	@if python3 scripts/check_floorplan.py --def $(TILE_PLACED_DEF) --stitched $(TILE_CHECK_ARGS) \
	     --pending $(TILE_BAD_CASE)/stale_pending > $(TILE_DIR)/reports/stale_pending.txt 2>&1; then \
	  echo "test-floorplan-pending FAIL: a pending row for a passing item was accepted"; exit 1; \
	fi
	@grep -q '^FAIL aspect: listed as pending but passed' $(TILE_DIR)/reports/stale_pending.txt \
	  || { echo "test-floorplan-pending FAIL: refused for another reason"; cat $(TILE_DIR)/reports/stale_pending.txt; exit 1; }
	@echo "test-floorplan-pending: the stale pending row was refused"

.PHONY: floorplan-tile place-tile place-tile-ci picture-tile test-check-floorplan test-floorplan-pending tile-ci-checks-bad \
        cts-tile route-tile eco-tile gds-tile views-tile abstract-tile \
        feed-points-tile check-feed-points-tile test-check-feed-points-tile test-feed-points-tile tile-feed-points-bad test-route-gate-tile tile-route-gate-bad
