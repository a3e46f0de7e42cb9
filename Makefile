# =============================================================================
# Makefile
# Build, check and sign-off targets of the decoder mesh
# =============================================================================

SHELL         := /bin/bash
.SHELLFLAGS   := -eu -o pipefail -c
.DEFAULT_GOAL := ci
.DELETE_ON_ERROR:

include tools/tools.mk

# -----------------------------------------------------------------------------
# Kit
# -----------------------------------------------------------------------------

FLOW_HOME     ?= /opt/orfs/flow
PLATFORM_DIR  ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR       := $(PLATFORM_DIR)/lib/NLDM
VT_LIST       := LVT RVT SLVT
VT_TAGS       := L R SL

LIBERTY_SS    := $(foreach vt,$(VT_LIST), \
                   $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
LEF_CELLS     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                 $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)

SRAM_LIB      := $(LIB_DIR)/fakeram_256x64.lib
SRAM_LEF      := $(PLATFORM_DIR)/lef/fakeram_256x64.lef

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------

json_files     = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

MESH_RTL      := $(call json_files,design.json)
TILE_RTL      := $(call json_files,designs/ufd_tile.json)

TILE_SDC      := constraints/ufd_tile_func.sdc constraints/ufd_tile_common.sdc
MESH_SDC      := constraints/ufd_mesh_func.sdc constraints/ufd_mesh_common.sdc

# -----------------------------------------------------------------------------
# Build folders
# -----------------------------------------------------------------------------

SYNTH_DIR     := build/synth
TILE_SYNTH    := $(SYNTH_DIR)/ufd_tile
MESH_SYNTH    := $(SYNTH_DIR)/ufd_mesh
TILE_EQUIV    := $(TILE_SYNTH)/equiv
BENCH_OUT     := build/signoff_bench
EARLY_OUT     := build/signoff_early

# -----------------------------------------------------------------------------
# Physical flow
# -----------------------------------------------------------------------------

-include flow/tile.mk
-include flow/mesh.mk
-include $(wildcard checks/*.mk)

# The flow's fragments name their own targets and results. These are the
# names that the checks below fall back on.
TILE_CI_TARGET      ?= place-tile-ci
TILE_PLACED_DEF     ?= build/ufd_tile/global_place.def
TILE_PLACED_NETLIST ?= build/ufd_tile/global_place.v
FLOORPLAN_CHECK     ?= python3 scripts/check_floorplan.py

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------

# A stamp holds the hashes of a stage's inputs and is rewritten only when
# one of them changes, so a stage reruns on an edit and not on a new date.
define content_stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FORCE:

# -----------------------------------------------------------------------------
# Test cases and reference model
# -----------------------------------------------------------------------------

cases:
	python3 tests/cases/gen_cases.py

model-test:
	python3 -m pytest tests/model

# Sweep counts of the model against growth on exact cluster parity (r016)
growth-study:
	python3 model/parity_oracle.py --windows 48 --seed 11

# Flagged windows and stream failures of the element rules at d = 25 (r030, r049)
flag-study:
	python3 model/flag_study.py --windows 1000 --seed 21 --workers 6 --list --rule 1.0 1.1-element 1.1 \
	  deferral --streams 100 --stream-length 10
	python3 model/flag_study.py --windows 1000 --seed 21 --workers 6 --list --rule 1.1 \
	  --variant settle --rates 0.01 0.02

# Sweeps and cycles of the review's missed cases with and without deferral (r049)
pace-study:
	python3 model/pace_study.py

# Schedule variants under the release 1.0 rule (r021)
flag-study-r021:
	python3 model/flag_study.py --windows 500 --seed 21 --workers 4 --list --rule 1.0 \
	  --variant default settle alternate parity-first parity-first-alternate parity-first-settle

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

synth-tile: $(TILE_SYNTH)/synth.v
synth-mesh: $(MESH_SYNTH)/synth.v

$(TILE_SYNTH)/inputs.sha: $(TILE_RTL) $(TILE_SDC) $(SYNTH_SCRIPT) $(LIBERTY_SS) FORCE
	$(content_stamp)

$(TILE_SYNTH)/synth.v: $(TILE_SYNTH)/inputs.sha
	@echo "synthesis of ufd_tile in $(@D)"
	@SYNTH_THREADS=$(SYNTH_THREADS) \
	LIBERTY_FILES="$(LIBERTY_SS)" \
	MACRO_LIBERTY_FILES="" \
	LEF_FILES="$(LEF_CELLS)" \
	RTL_FILES="$(TILE_RTL)" \
	SDC_FILE=constraints/ufd_tile_func.sdc \
	BLACKBOXES="" \
	$(SYNTH_RUN) ufd_tile $(@D) 2>&1 | tee $(@D)/synth.log
	@cat $(@D)/threshold.txt

# The mesh takes the tile as a black box.
$(MESH_SYNTH)/inputs.sha: $(MESH_RTL) $(MESH_SDC) $(SYNTH_SCRIPT) $(LIBERTY_SS) $(SRAM_LIB) FORCE
	$(content_stamp)

$(MESH_SYNTH)/synth.v: $(MESH_SYNTH)/inputs.sha
	@echo "synthesis of ufd_mesh in $(@D)"
	@SYNTH_THREADS=$(SYNTH_THREADS) \
	LIBERTY_FILES="$(LIBERTY_SS)" \
	MACRO_LIBERTY_FILES="$(SRAM_LIB)" \
	LEF_FILES="$(LEF_CELLS) $(SRAM_LEF)" \
	RTL_FILES="$(MESH_RTL)" \
	SDC_FILE=constraints/ufd_mesh_func.sdc \
	BLACKBOXES="ufd_tile" \
	$(SYNTH_RUN) ufd_mesh $(@D) 2>&1 | tee $(@D)/synth.log
	@cat $(@D)/threshold.txt

# -----------------------------------------------------------------------------
# Equivalence
# -----------------------------------------------------------------------------

# The placed netlist carries scan, so scan_en is held at 0 and the scan
# outputs are compared on neither side.
eq-tile: $(TILE_PLACED_NETLIST) $(TILE_SYNTH)/synth.v
	$(call equivalence,ufd_tile,$(TILE_EQUIV),$(TILE_RTL),$(TILE_PLACED_NETLIST),$(TILE_SYNTH)/stages,$(LIBERTY_SS),clk,scan_out)

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

SIGNOFF := signoff

# The tile is tested where it stands, by the mesh bench, whose coverage
# counts the tile's modules too, so only the tile's lock and design are
# checked here.
bench:
	$(SIGNOFF) run signoff/ufd_tile.toml --only lock,design --out $(BENCH_OUT)_tile
	$(SIGNOFF) run signoff/ufd_mesh.toml --only lock,design,bench,mutants,coverage --out $(BENCH_OUT)

early-tile: $(TILE_PLACED_DEF)
	$(SIGNOFF) run signoff/ufd_tile.toml --early $(TILE_PLACED_DEF) --out $(EARLY_OUT)/ufd_tile

early-mesh: $(MESH_SYNTH)/synth.v
	$(SIGNOFF) run signoff/ufd_mesh.toml --early $(MESH_SYNTH)/synth.v --out $(EARLY_OUT)/ufd_mesh

# The tile is signed off first, because the top's check of levels reads
# the tile's own run. The tile's drop is judged a second time with the
# feed points of the mirrored east tiles, in a folder of its own. The project's own checks run after both, and a
# failure is listed in a file without stopping the steps after it. Each
# step stands on a line of its own, so that make -n only prints the runs.
SIGNOFF_FAILED := build/signoff_failed
TILE_EAST_DROP := -D feed=signoff/ufd_tile_east.power.toml --only ir --out build/signoff/ufd_tile_east

signoff:
	@mkdir -p build
	@rm -f $(SIGNOFF_FAILED)
	$(MAKE) gds-tile views-tile || echo "tile layout" >> $(SIGNOFF_FAILED)
	$(SIGNOFF) run signoff/ufd_tile.toml || echo "tile sign-off" >> $(SIGNOFF_FAILED)
	$(SIGNOFF) run signoff/ufd_tile.toml $(TILE_EAST_DROP) || echo "tile drop, east feed points" >> $(SIGNOFF_FAILED)
	$(MAKE) gds-mesh views-mesh || echo "top layout" >> $(SIGNOFF_FAILED)
	$(MAKE) check-power-sources check-feed-points-tile || echo "feed points" >> $(SIGNOFF_FAILED)
	$(SIGNOFF) run signoff/ufd_mesh.toml || echo "top sign-off" >> $(SIGNOFF_FAILED)
	$(MAKE) -k checks-sta || echo "timing and area checks" >> $(SIGNOFF_FAILED)
	$(MAKE) -k scan-shift-tile scan-shift-mesh four-state latency-check REQUIRE_FINAL=1 || echo "simulation checks" >> $(SIGNOFF_FAILED)
	@if [ -e $(SIGNOFF_FAILED) ]; then echo "failed:"; cat $(SIGNOFF_FAILED); exit 1; fi

# Every hand-off view of both levels: the GDS of each (the top with the
# tiles merged), LEF, Liberty at each corner, netlists, SPEF at each corner
# and the SDC of each mode. The tile comes first, since the top reads its
# views.
handoff:
	$(MAKE) gds-tile views-tile
	$(MAKE) gds-mesh views-mesh

# -----------------------------------------------------------------------------
# Pictures for the documents
# -----------------------------------------------------------------------------

# The committed pictures in doc/images are the routed layouts, scaled to
# 640 pixels wide with 128 colours.
DOC_IMAGES := doc/images

doc-images: picture-tile picture-mesh
	convert $(TILE_DIR)/final.png -resize 640x -colors 128 -strip $(DOC_IMAGES)/tile_route.png
	convert $(MESH_DIR)/ufd_mesh_route.png -resize 640x -colors 128 -strip $(DOC_IMAGES)/mesh_route.png
	convert $(MESH_DIR)/ufd_mesh_clock.png -resize 1000x -colors 128 -strip $(DOC_IMAGES)/mesh_clock.png
	convert $(MESH_DIR)/ufd_mesh_clock_strip.png -resize 1600x -colors 128 -strip $(DOC_IMAGES)/mesh_clock_strip.png

# Drop maps of both levels, drawn from the voltage files of their sign-off
# runs against each level's limit. The top's placement is the one that its
# sign-off run wrote out. The committed copies are 800 pixels wide
# and keep the generator's name in a text chunk.
DROP_MAPS     ?= build/drop_maps
DROP_RUNS     ?= build/signoff
DROP_SUPPLY   := 0.70
DROP_MAP_COPY  = -resize 800x -colors 128 -strip -set comment "made by scripts/drop_map.py" -define png:include-chunk=tEXt

drop-map-files:
	python3 scripts/drop_map.py --name ufd_tile --run $(DROP_RUNS)/ufd_tile \
	  --def $(TILE_DIR)/final.def --limits signoff/ufd_tile.limits.toml \
	  --supply $(DROP_SUPPLY) --bin 0.54 --out $(DROP_MAPS)/ufd_tile_drop.png
	python3 scripts/drop_map.py --name ufd_mesh --run $(DROP_RUNS)/ufd_mesh \
	  --def $(DROP_RUNS)/ufd_mesh/layout/final.def --lef $(SRAM_LEF) --lef $(MESH_TILE_LEF) --limits signoff/ufd_mesh.limits.toml \
	  --supply $(DROP_SUPPLY) --bin 1.08 --out $(DROP_MAPS)/ufd_mesh_drop.png

drop-maps: drop-map-files
	convert $(DROP_MAPS)/ufd_tile_drop.png $(DROP_MAP_COPY) $(DOC_IMAGES)/tile_drop.png
	convert $(DROP_MAPS)/ufd_mesh_drop.png $(DROP_MAP_COPY) $(DOC_IMAGES)/mesh_drop.png

# IR reports of the hand-off at the stated load: each level's worst drop
# per rail and the combined drop at each tile at 1.25 times peak, with the
# sign-off figures at peak and the drop maps of both levels. The tile is
# reported twice, fed at the landings of the west and of the mirrored east
# column.
IR_REPORTS    := build/ir_reports

ir-reports:
	@rm -rf $(IR_REPORTS)
	@mkdir -p $(IR_REPORTS)
	$(MAKE) --no-print-directory combined-drop STA_OUT=$(IR_REPORTS) \
	  SIGNOFF_TILE_RUN=$(DROP_RUNS)/ufd_tile SIGNOFF_MESH_RUN=$(DROP_RUNS)/ufd_mesh
	$(MAKE) --no-print-directory drop-map-files DROP_MAPS=$(IR_REPORTS)
	python3 scripts/drop_map.py --name ufd_tile --run $(DROP_RUNS)/ufd_tile_east \
	  --def $(TILE_DIR)/final.def --limits signoff/ufd_tile.limits.toml \
	  --supply $(DROP_SUPPLY) --bin 0.54 --out $(IR_REPORTS)/ufd_tile_east_drop.png
	@for level in ufd_tile ufd_tile_east ufd_mesh; do \
	  python3 -c 'import json, sys; items = json.load(open(sys.argv[1]))["checks"]["ir"]["items"]; \
	    [print(sys.argv[2], item["name"], item["status"] + ":", item["text"]) for item in items]' \
	    $(DROP_RUNS)/$$level/report.json $$level >> $(IR_REPORTS)/signoff_drop.txt || exit 1; \
	done
	@cat $(IR_REPORTS)/signoff_drop.txt
	@echo "IR reports in $(IR_REPORTS)"

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

ci:
	$(MAKE) model-test
	$(MAKE) bench
	$(MAKE) $(TILE_CI_TARGET)
	$(MAKE) eq-tile
	$(MAKE) early-tile
	$(MAKE) early-mesh
	$(FLOORPLAN_CHECK)
	$(MAKE) test-floorplan-pending
	$(MAKE) test-check-scan-order
	$(MAKE) test-sim-checks test-sta-checks
	$(MAKE) scan-shift-tile four-state reach-check latency-check test-latency-check

.PHONY: FORCE cases model-test growth-study flag-study pace-study flag-study-r021 handoff synth-tile synth-mesh eq-tile bench early-tile early-mesh signoff doc-images drop-map-files drop-maps ir-reports ci
