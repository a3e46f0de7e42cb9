# =============================================================================
# tile.mk
# Physical flow stages of the tile through placement
# =============================================================================

# -----------------------------------------------------------------------------
# Inputs and folders
# -----------------------------------------------------------------------------

TILE_DIR          ?= build/ufd_tile
TILE_FLOW         := flow/tile
TILE_NETLIST      ?= $(or $(TILE_SYNTH),build/synth/ufd_tile)/synth.v
TILE_FLOW_SDC     ?= constraints/ufd_tile_func.sdc
TILE_SDC_FILES    ?= $(or $(TILE_SDC),$(TILE_FLOW_SDC))
OPENROAD          ?= openroad
FLOW_HOME         ?= /opt/orfs/flow
PLATFORM_DIR      ?= $(FLOW_HOME)/platforms/asap7

TILE_SCRIPTS_BASE := $(TILE_FLOW)/load.tcl $(TILE_FLOW)/settings.tcl

TILE_ENV = PLATFORM_DIR=$(PLATFORM_DIR) \
           RESULTS_DIR=$(TILE_DIR) \
           REPORTS_DIR=$(TILE_DIR)/reports \
           SYNTH_NETLIST_FILES=$(TILE_NETLIST) \
           SDC_FILE=$(TILE_FLOW_SDC)

# Runs one stage script and keeps its log.
define tile_stage
	@mkdir -p $(TILE_DIR)/logs
	$(TILE_ENV) $(2) $(PNR) $(PNR_OPTS) $(TILE_FLOW)/$(1).tcl > $(TILE_DIR)/logs/$(1)$(3).log 2>&1 \
	  || { tail -n 20 $(TILE_DIR)/logs/$(1)$(3).log; exit 1; }
endef

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------

$(TILE_DIR)/floorplan.odb: $(TILE_NETLIST) $(TILE_SDC_FILES) $(TILE_FLOW)/floorplan.tcl $(TILE_SCRIPTS_BASE)
	$(call tile_stage,floorplan)

# The grid comes ahead of the pins, which are placed between its straps.
$(TILE_DIR)/power.odb: $(TILE_DIR)/floorplan.odb $(TILE_FLOW)/power.tcl
	$(call tile_stage,power)

$(TILE_DIR)/pins.odb: $(TILE_DIR)/power.odb $(TILE_FLOW)/pins.tcl
	$(call tile_stage,pins)

$(TILE_DIR)/scan_swap.odb: $(TILE_DIR)/pins.odb $(TILE_FLOW)/scan_swap.tcl
	$(call tile_stage,scan_swap)

$(TILE_DIR)/global_place.odb: $(TILE_DIR)/scan_swap.odb $(TILE_FLOW)/global_place.tcl
	$(call tile_stage,global_place)

$(TILE_DIR)/scan_stitch.odb: $(TILE_DIR)/global_place.odb $(TILE_FLOW)/scan_stitch.tcl
	$(call tile_stage,scan_stitch)

$(TILE_DIR)/place.odb: $(TILE_DIR)/scan_stitch.odb $(TILE_FLOW)/detail_place.tcl
	$(call tile_stage,detail_place)

$(TILE_DIR)/reports/place_summary.rpt: $(TILE_DIR)/place.odb $(TILE_FLOW)/report.tcl
	$(call tile_stage,report)

# Abstract of the placed tile, which the top floorplans against.
$(TILE_DIR)/ufd_tile.lef: $(TILE_DIR)/place.odb $(TILE_FLOW)/abstract.tcl
	$(call tile_stage,abstract)

abstract-tile: $(TILE_DIR)/ufd_tile.lef

# A DEF and a netlist of any saved stage, for sign-off's early check, the
# floorplan check, the picture and the equivalence check.
$(TILE_DIR)/%.def $(TILE_DIR)/%.v: $(TILE_DIR)/%.odb $(TILE_FLOW)/write_def.tcl
	$(call tile_stage,write_def,STAGE=$*,_$*)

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

TILE_LEF_FILES = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                 $(foreach tag,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)

TILE_CHECK_ARGS = --settings $(TILE_FLOW)/settings.tcl \
                  --netlist $(TILE_NETLIST) \
                  $(addprefix --lef ,$(TILE_LEF_FILES))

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

# Through global placement and the stitch, for continuous integration.
place-tile-ci: $(TILE_DIR)/reports/ci_checks.rpt $(TILE_DIR)/reports/ci_checks_refused.txt \
               $(TILE_DIR)/scan_stitch.def $(TILE_DIR)/scan_stitch.v test-check-floorplan
	python3 scripts/check_floorplan.py --def $(TILE_DIR)/scan_stitch.def --stitched $(TILE_CHECK_ARGS)

place-tile: $(TILE_DIR)/reports/place_summary.rpt $(TILE_DIR)/place.def
	python3 scripts/check_floorplan.py --def $(TILE_DIR)/place.def --stitched $(TILE_CHECK_ARGS)

picture-tile: $(TILE_DIR)/place.png

$(TILE_DIR)/place.png: $(TILE_DIR)/place.def $(TILE_FLOW)/picture.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=$< PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -no_init -no_splash $(TILE_FLOW)/picture.tcl > $(TILE_DIR)/logs/picture.log 2>&1

# Names that the checks in the Makefile read.
TILE_CI_TARGET      := place-tile-ci
TILE_PLACED_DEF     := $(TILE_DIR)/scan_stitch.def
TILE_PLACED_NETLIST := $(TILE_DIR)/scan_stitch.v
FLOORPLAN_CHECK      = python3 scripts/check_floorplan.py --def $(TILE_PLACED_DEF) --stitched $(TILE_CHECK_ARGS)

.PHONY: floorplan-tile place-tile place-tile-ci picture-tile test-check-floorplan tile-ci-checks-bad
