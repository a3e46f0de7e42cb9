# =============================================================================
# sta.mk
# Flat timing, insertion, SLVT, utilization and drop checks
# =============================================================================

# -----------------------------------------------------------------------------
# Folders and runner
# -----------------------------------------------------------------------------

STA_OUT             := build/checks_sta
STA_CASES           := tests/cases/checks
STA_PLATFORM        := $(or $(PLATFORM_DIR),/opt/orfs/flow/platforms/asap7)
STA_LIB_DIR         := $(STA_PLATFORM)/lib/NLDM

# Each session of the timer runs on one thread, two at a time, on two
# pinned cores.
STA_CPUS            ?= 13,14
STA_JOBS            := 2
STA_TIMEOUT_S       ?= 1800
STA_TIMER            = taskset -c $(STA_CPUS) $(PNR) $(subst -threads $(PNR_THREADS),-threads 1,$(PNR_OPTS))

# -----------------------------------------------------------------------------
# Design and limits
# -----------------------------------------------------------------------------

STA_TOP             := ufd_mesh
STA_TILE            := ufd_tile
STA_TILE_COUNT      ?= 8
STA_SRAM            := fakeram_256x64
STA_SRAM_COUNT      ?= 16
STA_MODES           ?= func=constraints/ufd_mesh_func.sdc shift=constraints/ufd_mesh_shift.sdc
STA_FUNC_SDC        ?= constraints/ufd_mesh_func.sdc

CLOCK_LIMIT_PS      := 600
SLVT_LIMIT_PCT      := 32
TILE_UTIL_PCT       := 58
MESH_UTIL_PCT       := 52
UTIL_TOLERANCE_PCT  := 1
DROP_LIMIT_PCT      := 3
DROP_LOAD_FACTOR    := 1.25
DROP_SUPPLY_V       := 0.70

# The top's analysis reports one node for each tile, so the top's cells in
# the first 2 um around a tile's outline stand in for the grid that feeds it.
DROP_BAND_UM        := 2.0

CLOCK_CORNERS       := SS FF

# The tile's port budgets assume these clock figures (integration notes,
# section 4.1): a lead of the drivers of tile inputs and a lag of the
# takers of tile outputs at FF, a difference of the register means of
# neighbouring tiles at FF, and an SRAM lead on its tile's registers of
# at least the least at FF and under the bound at every corner.
CLOCK_LEAD_LIMIT_PS             := 32
CLOCK_LAG_LIMIT_PS              := 10
CLOCK_NEIGHBOUR_LIMIT_PS        := 5
CLOCK_SRAM_LEAD_LEAST_PS        := 13
CLOCK_SRAM_LEAD_BOUND_PS        := 96

# The tree's design targets at SS. Each fails the check only where its
# limit is set.
CLOCK_BALANCE_TARGET_PS         := 10
CLOCK_SKEW_TARGET_PS            := 100
CLOCK_INSERTION_TARGET_PS       := 480
CLOCK_BALANCE_LIMIT_PS          ?=
CLOCK_SKEW_LIMIT_PS             ?=
CLOCK_INSERTION_TARGET_LIMIT_PS ?=

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

# $(call sta_liberty,CORNER) lists the cells of every flavor and the SRAM,
# whose one typical view stands at every corner with its own derate.
sta_liberty = $(foreach vt,LVT RVT SLVT, \
                $(STA_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                $(STA_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                $(STA_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                $(STA_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
                $(STA_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
              $(STA_LIB_DIR)/fakeram_256x64.lib

STA_LEFS            := $(STA_PLATFORM)/lef/asap7_tech_1x_201209.lef \
                       $(foreach tag,L R SL,$(STA_PLATFORM)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
                       $(STA_PLATFORM)/lef/fakeram_256x64.lef

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

# The routed views are those of each level's whole sign-off run. Any of
# these can be pointed elsewhere on the command line.
SIGNOFF_TILE_RUN    ?= build/signoff/ufd_tile
SIGNOFF_MESH_RUN    ?= build/signoff/ufd_mesh

FLAT_TOP_NETLIST    ?= $(SIGNOFF_MESH_RUN)/layout/final.v
FLAT_TILE_NETLIST   ?= $(SIGNOFF_TILE_RUN)/layout/final.v
FLAT_TOP_SPEF_SS    ?= $(SIGNOFF_MESH_RUN)/parasitics/SS.spef
FLAT_TOP_SPEF_FF    ?= $(SIGNOFF_MESH_RUN)/parasitics/FF.spef
FLAT_TILE_SPEF_SS   ?= $(SIGNOFF_TILE_RUN)/parasitics/SS.spef
FLAT_TILE_SPEF_FF   ?= $(SIGNOFF_TILE_RUN)/parasitics/FF.spef
FLAT_CLOCKS         ?= propagated
FLAT_LINK_PINS      ?= north_out* south_out* inner_out*
CLOCK_SKIP_PINS     ?= north_* south_* inner_* corner_* scan_in* scan_out*

SLVT_TOP_NETLIST    ?= $(FLAT_TOP_NETLIST)
SLVT_TILE_NETLIST   ?= $(FLAT_TILE_NETLIST)

UTIL_TILE_DB        ?= build/ufd_tile/floorplan.odb
UTIL_MESH_DB        ?= build/ufd_mesh/1_floorplan.odb

DROP_TOP_IR         ?= $(SIGNOFF_MESH_RUN)/ir
DROP_TILE_IR        ?= $(SIGNOFF_TILE_RUN)/ir
DROP_TILE_IR_EAST   ?= $(SIGNOFF_TILE_RUN)_east/ir
DROP_TOP_DEF        ?= $(SIGNOFF_MESH_RUN)/layout/final.def
DROP_TILE_LEF       ?= build/ufd_tile/ufd_tile.lef

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

FLAT_TIMING_ARGS     = --timer "$(STA_TIMER)" --session scripts/flat_timing.tcl \
                       --top $(STA_TOP) --tile-cell $(STA_TILE) --tile-count $(STA_TILE_COUNT) \
                       --top-netlist $(FLAT_TOP_NETLIST) --tile-netlist $(FLAT_TILE_NETLIST) \
                       --top-spef SS=$(FLAT_TOP_SPEF_SS) --top-spef FF=$(FLAT_TOP_SPEF_FF) \
                       --tile-spef SS=$(FLAT_TILE_SPEF_SS) --tile-spef FF=$(FLAT_TILE_SPEF_FF) \
                       --liberty SS="$(strip $(call sta_liberty,SS))" \
                       --liberty FF="$(strip $(call sta_liberty,FF))" \
                       $(addprefix --mode ,$(STA_MODES)) --clocks $(FLAT_CLOCKS) \
                       --link-pins "$(FLAT_LINK_PINS)" \
                       --jobs $(STA_JOBS) --timeout $(STA_TIMEOUT_S)

flat-timing:
	@python3 scripts/flat_timing.py $(FLAT_TIMING_ARGS) \
	  --out $(STA_OUT)/flat_timing --report $(STA_OUT)/flat_timing.rpt

# Insertion is measured on the functional constraints, whose derates and
# port driver it takes. Each corner is timed in a session of its own with
# only its libraries loaded, and each session checks the limits given to it.
CLOCK_OUT            = $(STA_OUT)/clock_insertion

CLOCK_SS_LIMITS      = CLOCK_LIMIT_PS=$(CLOCK_LIMIT_PS) CLOCK_SRAM_LEAD_BOUND_PS=$(CLOCK_SRAM_LEAD_BOUND_PS) \
                       CLOCK_BALANCE_TARGET_PS=$(CLOCK_BALANCE_TARGET_PS) CLOCK_BALANCE_LIMIT_PS=$(CLOCK_BALANCE_LIMIT_PS) \
                       CLOCK_SKEW_TARGET_PS=$(CLOCK_SKEW_TARGET_PS) CLOCK_SKEW_LIMIT_PS=$(CLOCK_SKEW_LIMIT_PS) \
                       CLOCK_INSERTION_TARGET_PS=$(CLOCK_INSERTION_TARGET_PS) \
                       CLOCK_INSERTION_TARGET_LIMIT_PS=$(CLOCK_INSERTION_TARGET_LIMIT_PS)
CLOCK_FF_LIMITS      = CLOCK_LEAD_LIMIT_PS=$(CLOCK_LEAD_LIMIT_PS) CLOCK_LAG_LIMIT_PS=$(CLOCK_LAG_LIMIT_PS) \
                       CLOCK_NEIGHBOUR_LIMIT_PS=$(CLOCK_NEIGHBOUR_LIMIT_PS) \
                       CLOCK_SRAM_LEAD_LEAST_PS=$(CLOCK_SRAM_LEAD_LEAST_PS) \
                       CLOCK_SRAM_LEAD_BOUND_PS=$(CLOCK_SRAM_LEAD_BOUND_PS)

# A limit given on the command line reaches every session through the
# environment, so each one is cleared before the corner's own are set.
CLOCK_LIMIT_NAMES    = $(sort $(foreach limit,$(CLOCK_SS_LIMITS) $(CLOCK_FF_LIMITS),$(firstword $(subst =, ,$(limit)))))

# $(call clock_env,CORNER)
clock_env            = FLAT_TOP=$(STA_TOP) FLAT_TILE_CELL=$(STA_TILE) FLAT_TILE_COUNT=$(STA_TILE_COUNT) \
                       FLAT_CLOCKS=propagated FLAT_LIBERTY="$(strip $(call sta_liberty,$(1)))" \
                       FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) \
                       FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_$(1)) FLAT_TILE_SPEF=$(FLAT_TILE_SPEF_$(1)) \
                       FLAT_SDC=$(STA_FUNC_SDC) CLOCK_NAME=clk CLOCK_TILE_PIN=clk CLOCK_SKIP_PINS="$(CLOCK_SKIP_PINS)" \
                       CLOCK_SRAM_CELL=$(STA_SRAM) CLOCK_SRAM_PIN=clk CLOCK_SRAM_COUNT=$(STA_SRAM_COUNT) \
                       CLOCK_CORNER=$(1) $(addsuffix =,$(CLOCK_LIMIT_NAMES)) $(CLOCK_$(1)_LIMITS) \
                       FLAT_OUT=$(CLOCK_OUT)/$(1) CLOCK_REPORT=$(CLOCK_OUT)/$(1).rpt

# $(call clock_session,CORNER) leaves the session's exit status beside its
# report.
clock_session        = { code=0; $(call clock_env,$(1)) timeout $(STA_TIMEOUT_S) $(STA_TIMER) scripts/clock_insertion.tcl \
                         > $(CLOCK_OUT)/$(1).log 2>&1 || code=$$?; echo $$code > $(CLOCK_OUT)/$(1).status; }

# A corner passes only where its session ended cleanly and its report
# closes with a pass.
clock-insertion:
	@rm -rf $(CLOCK_OUT) $(STA_OUT)/clock_insertion.rpt
	@mkdir -p $(CLOCK_OUT)
	@echo "clock insertion on $(FLAT_TOP_NETLIST) and $(FLAT_TILE_NETLIST)"
	@$(foreach corner,$(CLOCK_CORNERS),$(call clock_session,$(corner)) &) wait
	@report=$(STA_OUT)/clock_insertion.rpt; verdict=PASS; \
	for corner in $(CLOCK_CORNERS); do \
	  section=$(CLOCK_OUT)/$$corner.rpt; \
	  code=$$(cat $(CLOCK_OUT)/$$corner.status 2>/dev/null || echo none); \
	  if grep -q -x -E "clock_insertion $$corner: (PASS|FAIL)" $$section 2>/dev/null; then \
	    cat $$section >> $$report; \
	  else \
	    tail -n 20 $(CLOCK_OUT)/$$corner.log >> $$report; \
	    echo "MISS  the $$corner session wrote no report" >> $$report; \
	  fi; \
	  if ! grep -q -x "clock_insertion $$corner: PASS" $$section 2>/dev/null; then \
	    verdict=FAIL; \
	  elif [ "$$code" != 0 ]; then \
	    echo "MISS  the $$corner session ended with status $$code" >> $$report; verdict=FAIL; \
	  fi; \
	  echo >> $$report; \
	done; \
	echo "clock_insertion: $$verdict" >> $$report; \
	cat $$report; \
	[ $$verdict = PASS ]

SLVT_ARGS            = --top $(STA_TOP) --tile $(STA_TILE) --tile-count $(STA_TILE_COUNT) \
                       --macro $(STA_SRAM) --limit-pct $(SLVT_LIMIT_PCT)

slvt-share:
	@python3 scripts/slvt_share.py $(SLVT_ARGS) --top-netlist $(SLVT_TOP_NETLIST) \
	  --tile-netlist $(SLVT_TILE_NETLIST) --report $(STA_OUT)/slvt_share.rpt

UTIL_ARGS            = --timer "$(STA_TIMER)" --session scripts/utilization.tcl --lefs "$(STA_LEFS)" \
                       --tile $(STA_TILE) --tile-count $(STA_TILE_COUNT) --sram $(STA_SRAM) \
                       --sram-count $(STA_SRAM_COUNT) --tile-target-pct $(TILE_UTIL_PCT) \
                       --top-target-pct $(MESH_UTIL_PCT) --tolerance-pct $(UTIL_TOLERANCE_PCT) \
                       --timeout $(STA_TIMEOUT_S)

utilization:
	@python3 scripts/utilization.py $(UTIL_ARGS) --tile-db $(UTIL_TILE_DB) --top-db $(UTIL_MESH_DB) \
	  --out $(STA_OUT)/utilization --report $(STA_OUT)/utilization.rpt

DROP_ARGS            = --tile $(STA_TILE) --tile-count $(STA_TILE_COUNT) --power-net VDD --ground-net VSS \
                       --supply-v $(DROP_SUPPLY_V) --load-factor $(DROP_LOAD_FACTOR) \
                       --limit-pct $(DROP_LIMIT_PCT) --band-um $(DROP_BAND_UM)

combined-drop:
	@python3 scripts/combined_drop.py $(DROP_ARGS) --top-ir $(DROP_TOP_IR) --tile-ir $(DROP_TILE_IR) \
	  --tile-ir-mirrored $(DROP_TILE_IR_EAST) \
	  --top-def $(DROP_TOP_DEF) --tile-lef $(DROP_TILE_LEF) --report $(STA_OUT)/combined_drop.rpt

# Every check runs, and the target fails if any of them does.
checks-sta:
	@failed=""; \
	for check in flat-timing clock-insertion slvt-share utilization combined-drop; do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

# -----------------------------------------------------------------------------
# Hold buffers by class
# -----------------------------------------------------------------------------

# The routed databases of the flow, or of any run named on the command line.
# The top is timed with the tile views that its own flow read.
HOLD_OUT            := $(STA_OUT)/hold_classes
HOLD_TILE_DB        ?= build/ufd_tile/final.odb
HOLD_MESH_DB        ?= build/ufd_mesh/final.odb
HOLD_TILE_VIEWS     ?= build/ufd_mesh/tile

# $(call hold_env,LEVEL,DATABASE,OUT,FUNC_SDC)
hold_env             = PLATFORM_DIR=$(STA_PLATFORM) PNR_HOOKS=$(PNR_HOOKS) \
                       RESULTS_DIR=$(3)/$(1) REPORTS_DIR=$(3)/$(1) \
                       SDC_FILE=$(4) SHIFT_SDC_FILE=constraints/ufd_$(1)_shift.sdc \
                       FUNC_SDC=$(4) SHIFT_SDC=constraints/ufd_$(1)_shift.sdc \
                       TILE_VIEWS=$(HOLD_TILE_VIEWS) HOLD_LEVEL=$(1) HOLD_DB=$(2) HOLD_REPORT=$(3)/$(1).rpt

# $(call hold_classes,LEVEL,DATABASE,OUT[,FUNC_SDC]) counts one level's
# hold buffers.
define hold_classes
	@mkdir -p $(3)/$(1)
	@$(call hold_env,$(1),$(2),$(3),$(or $(4),constraints/ufd_$(1)_func.sdc)) \
	  timeout $(STA_TIMEOUT_S) $(STA_TIMER) scripts/hold_classes.tcl > $(3)/$(1).log 2>&1 \
	  || { grep -h -E '^(ERROR|Error)' $(3)/$(1).log || tail -n 20 $(3)/$(1).log; exit 1; }
	@cat $(3)/$(1).rpt
endef

hold-classes:
	$(call hold_classes,tile,$(HOLD_TILE_DB),$(HOLD_OUT))
	$(call hold_classes,mesh,$(HOLD_MESH_DB),$(HOLD_OUT))

# The count must refuse the tile's placed database, which has no hold
# buffer, its clock tree database, whose hold buffers are not routed, and
# its routed database under a clock alone, which times no path from or to
# its ports.
HOLD_CASE_OUT        = $(STA_CASE_OUT)/hold_classes

test-hold-classes:
	@rm -rf $(HOLD_CASE_OUT) $(STA_CASE_OUT)/missed.txt
	@mkdir -p $(HOLD_CASE_OUT)
	@printf 'create_clock -name clk -period 1250 [get_ports clk]\n' > $(HOLD_CASE_OUT)/clock_only.sdc
	$(call expect_failure,hold_classes_placed,^ERROR no hold buffer, \
	  $(MAKE) --no-print-directory hold-classes-case HOLD_CASE=placed HOLD_CASE_DB=build/ufd_tile/place.odb)
	$(call expect_failure,hold_classes_unrouted,^ERROR [0-9]+ of [0-9]+ hold buffers .* drive no routed wire, \
	  $(MAKE) --no-print-directory hold-classes-case HOLD_CASE=unrouted HOLD_CASE_DB=build/ufd_tile/cts.odb)
	$(call expect_failure,hold_classes_untimed,^ERROR [0-9]+ hold buffers fall in no class, \
	  $(MAKE) --no-print-directory hold-classes-case HOLD_CASE=untimed HOLD_CASE_DB=$(HOLD_TILE_DB) \
	  HOLD_CASE_SDC=$(HOLD_CASE_OUT)/clock_only.sdc)
	@if [ -s $(STA_CASE_OUT)/missed.txt ]; then echo "checks that passed a bad input:" $$(cat $(STA_CASE_OUT)/missed.txt); exit 1; fi
	@echo "the hold buffer count refused every bad input"

hold-classes-case:
	$(call hold_classes,tile,$(HOLD_CASE_DB),$(HOLD_CASE_OUT)/$(HOLD_CASE),$(HOLD_CASE_SDC))

# -----------------------------------------------------------------------------
# Stand-in views
# -----------------------------------------------------------------------------

# Until sign-off has run, each level's database is copied, once it stands
# still, and written out as a netlist with parasitics, extracted where the
# level is routed and estimated where it is placed. The one file stands in
# for both corners.
VIEW_TILE_DB        ?= build/ufd_tile/place.odb
VIEW_MESH_DB        ?= build/ufd_mesh/5_2_detail.odb
VIEW_DIR            ?= $(STA_OUT)/views

# $(call sta_view,LEVEL,DATABASE)
define sta_view
	@mkdir -p $(VIEW_DIR)/$(1)
	cp $(2) $(VIEW_DIR)/$(1)/source.odb
	cmp -s $(2) $(VIEW_DIR)/$(1)/source.odb || { echo "$(2) changed while copied"; exit 1; }
	sha256sum $(2) > $(VIEW_DIR)/$(1)/source.sha
	@VIEW_DB=$(VIEW_DIR)/$(1)/source.odb VIEW_DIR=$(VIEW_DIR)/$(1) PLATFORM_DIR=$(STA_PLATFORM) \
	  VIEW_LIBERTY="$(strip $(call sta_liberty,SS))" \
	  $(STA_TIMER) scripts/flat_timing_views.tcl > $(VIEW_DIR)/$(1)/views.log 2>&1 \
	  || { tail -n 20 $(VIEW_DIR)/$(1)/views.log; exit 1; }
endef

views-sta:
	$(call sta_view,$(STA_TILE),$(VIEW_TILE_DB))
	$(call sta_view,$(STA_TOP),$(VIEW_MESH_DB))

VIEW_OVERRIDES       = FLAT_TOP_NETLIST=$(VIEW_DIR)/$(STA_TOP)/final.v \
                       FLAT_TILE_NETLIST=$(VIEW_DIR)/$(STA_TILE)/final.v \
                       FLAT_TOP_SPEF_SS=$(VIEW_DIR)/$(STA_TOP)/parasitics.spef \
                       FLAT_TOP_SPEF_FF=$(VIEW_DIR)/$(STA_TOP)/parasitics.spef \
                       FLAT_TILE_SPEF_SS=$(VIEW_DIR)/$(STA_TILE)/parasitics.spef \
                       FLAT_TILE_SPEF_FF=$(VIEW_DIR)/$(STA_TILE)/parasitics.spef

# The checks on these views; a view without a clock tree is timed with
# ideal clocks.
checks-sta-views:
	$(MAKE) --no-print-directory checks-sta $(VIEW_OVERRIDES) FLAT_CLOCKS=$(or $(VIEW_CLOCKS),ideal)

# -----------------------------------------------------------------------------
# Bad inputs
# -----------------------------------------------------------------------------

# Every check must fail on its bad input and on a missing one. The cases
# are generated by the script beside them.
STA_CASE_OUT        := $(STA_OUT)/cases

# $(call expect_failure,NAME,REASON,COMMAND) runs a check that must fail
# and print a line that matches REASON.
define expect_failure
	@mkdir -p $(STA_CASE_OUT)
	@if $(3) > $(STA_CASE_OUT)/$(1).log 2>&1; then \
	  echo "MISSED  $(1): the check passed"; echo $(1) >> $(STA_CASE_OUT)/missed.txt; \
	elif ! grep -q -E '$(2)' $(STA_CASE_OUT)/$(1).log; then \
	  echo "MISSED  $(1): the check failed, but not on '$(2)'"; echo $(1) >> $(STA_CASE_OUT)/missed.txt; \
	else \
	  echo "refused $(1): $$(grep -h -m1 -E '$(2)' $(STA_CASE_OUT)/$(1).log)"; \
	fi
endef

CASE_OVERRIDES       = STA_OUT=$(STA_CASE_OUT)/$(1) STA_TILE_COUNT=2 STA_SRAM_COUNT=1 \
                       FLAT_TOP_NETLIST=$(STA_CASES)/late_clock/top.v \
                       FLAT_TILE_NETLIST=$(STA_CASES)/late_clock/tile.v \
                       FLAT_TOP_SPEF_SS=$(STA_CASES)/late_clock/top.spef \
                       FLAT_TOP_SPEF_FF=$(STA_CASES)/late_clock/top.spef \
                       FLAT_TILE_SPEF_SS=$(STA_CASES)/late_clock/tile.spef \
                       FLAT_TILE_SPEF_FF=$(STA_CASES)/late_clock/tile.spef \
                       STA_MODES=func=$(STA_CASES)/late_clock/top.sdc FLAT_LINK_PINS=q_out \
                       STA_FUNC_SDC=$(STA_CASES)/late_clock/top.sdc \
                       SLVT_TOP_NETLIST=$(STA_CASES)/slvt/top.v \
                       SLVT_TILE_NETLIST=$(STA_CASES)/slvt/tile.v \
                       UTIL_TILE_DB=$(STA_CASES)/utilization/tile.def \
                       UTIL_MESH_DB=$(STA_CASES)/utilization/top.def \
                       STA_LEFS="$(STA_LEFS) $(STA_CASES)/utilization/tile.lef" \
                       DROP_TOP_IR=$(STA_CASES)/drop/top DROP_TILE_IR=$(STA_CASES)/drop/tile \
                       DROP_TILE_IR_EAST=$(STA_CASES)/drop/tile \
                       DROP_TOP_DEF=$(STA_CASES)/drop/top.def DROP_TILE_LEF=$(STA_CASES)/drop/tile.lef

# The clock balance case holds one tile and its pair of SRAMs.
CASE_BALANCE         = STA_TILE_COUNT=1 STA_SRAM_COUNT=2 \
                       FLAT_TOP_NETLIST=$(STA_CASES)/clock_balance/top.v \
                       FLAT_TILE_NETLIST=$(STA_CASES)/clock_balance/tile.v \
                       FLAT_TOP_SPEF_SS=$(STA_CASES)/clock_balance/top.spef \
                       FLAT_TOP_SPEF_FF=$(STA_CASES)/clock_balance/top.spef \
                       FLAT_TILE_SPEF_SS=$(STA_CASES)/clock_balance/tile.spef \
                       FLAT_TILE_SPEF_FF=$(STA_CASES)/clock_balance/tile.spef \
                       STA_FUNC_SDC=$(STA_CASES)/clock_balance/top.sdc

# The neighbour case holds two tiles of one row on clocks three buffers
# apart.
CASE_NEIGHBOUR       = FLAT_TOP_NETLIST=$(STA_CASES)/neighbour_clock/top.v \
                       FLAT_TILE_NETLIST=$(STA_CASES)/neighbour_clock/tile.v \
                       FLAT_TOP_SPEF_SS=$(STA_CASES)/neighbour_clock/top.spef \
                       FLAT_TOP_SPEF_FF=$(STA_CASES)/neighbour_clock/top.spef \
                       FLAT_TILE_SPEF_SS=$(STA_CASES)/neighbour_clock/tile.spef \
                       FLAT_TILE_SPEF_FF=$(STA_CASES)/neighbour_clock/tile.spef \
                       STA_FUNC_SDC=$(STA_CASES)/neighbour_clock/top.sdc

CASE_MISSING         = FLAT_TILE_NETLIST=$(STA_CASES)/missing.v SLVT_TILE_NETLIST=$(STA_CASES)/missing.v \
                       UTIL_TILE_DB=$(STA_CASES)/missing.def DROP_TILE_IR=$(STA_CASES)/missing

test-sta-checks:
	@rm -rf $(STA_CASE_OUT)
	@mkdir -p $(STA_CASE_OUT)
	$(call expect_failure,flat_timing,^MISS  func SS hold WNS, \
	  $(MAKE) --no-print-directory flat-timing $(call CASE_OVERRIDES,flat_timing))
	$(call expect_failure,clock_insertion,^MISS  insertion, \
	  $(MAKE) --no-print-directory clock-insertion $(call CASE_OVERRIDES,clock_insertion))
	$(call expect_failure,clock_insertion_lead,^MISS  lead, \
	  $(MAKE) --no-print-directory clock-insertion $(call CASE_OVERRIDES,clock_insertion_lead) $(CASE_BALANCE))
	$(call expect_failure,clock_insertion_lag,^MISS  lag, \
	  $(MAKE) --no-print-directory clock-insertion $(call CASE_OVERRIDES,clock_insertion_lag) $(CASE_BALANCE))
	$(call expect_failure,clock_insertion_neighbour,^MISS  neighbours, \
	  $(MAKE) --no-print-directory clock-insertion $(call CASE_OVERRIDES,clock_insertion_neighbour) $(CASE_NEIGHBOUR))
	$(call expect_failure,clock_insertion_sram_late,^MISS  SRAM lead .* is under, \
	  $(MAKE) --no-print-directory clock-insertion $(call CASE_OVERRIDES,clock_insertion_sram_late) $(CASE_BALANCE))
	$(call expect_failure,clock_insertion_sram_early,^MISS  SRAM lead .* is not under, \
	  $(MAKE) --no-print-directory clock-insertion $(call CASE_OVERRIDES,clock_insertion_sram_early) $(CASE_BALANCE))
	$(call expect_failure,clock_insertion_balance,^MISS  balance, \
	  $(MAKE) --no-print-directory clock-insertion $(call CASE_OVERRIDES,clock_insertion_balance) \
	  CLOCK_BALANCE_LIMIT_PS=$(CLOCK_BALANCE_TARGET_PS))
	$(call expect_failure,clock_insertion_skew,^MISS  skew, \
	  $(MAKE) --no-print-directory clock-insertion $(call CASE_OVERRIDES,clock_insertion_skew) \
	  CLOCK_SKEW_LIMIT_PS=$(CLOCK_SKEW_TARGET_PS))
	$(call expect_failure,clock_insertion_target,^MISS  insertion .* limit of, \
	  $(MAKE) --no-print-directory clock-insertion $(call CASE_OVERRIDES,clock_insertion_target) \
	  CLOCK_INSERTION_TARGET_LIMIT_PS=$(CLOCK_INSERTION_TARGET_PS))
	$(call expect_failure,clock_insertion_unfaced,no tile input pin is left, \
	  $(MAKE) --no-print-directory clock-insertion $(call CASE_OVERRIDES,clock_insertion_unfaced) \
	  CLOCK_SKIP_PINS="d_in q_out")
	$(call expect_failure,slvt_share,^MISS  SLVT share, \
	  $(MAKE) --no-print-directory slvt-share $(call CASE_OVERRIDES,slvt_share))
	$(call expect_failure,utilization,^MISS  tile utilization, \
	  $(MAKE) --no-print-directory utilization $(call CASE_OVERRIDES,utilization))
	$(call expect_failure,combined_drop,^MISS  VDD combined drop, \
	  $(MAKE) --no-print-directory combined-drop $(call CASE_OVERRIDES,combined_drop))
	$(call expect_failure,combined_drop_band,^MISS  VDD combined drop, \
	  $(MAKE) --no-print-directory combined-drop $(call CASE_OVERRIDES,combined_drop_band) \
	  DROP_TOP_IR=$(STA_CASES)/drop/band)
	$(call expect_failure,flat_timing_missing,^ERROR tile netlist, \
	  $(MAKE) --no-print-directory flat-timing $(call CASE_OVERRIDES,flat_timing_missing) $(CASE_MISSING))
	$(call expect_failure,clock_insertion_missing,FLAT_TILE_NETLIST names, \
	  $(MAKE) --no-print-directory clock-insertion $(call CASE_OVERRIDES,clock_insertion_missing) $(CASE_MISSING))
	$(call expect_failure,slvt_share_missing,^ERROR netlist, \
	  $(MAKE) --no-print-directory slvt-share $(call CASE_OVERRIDES,slvt_share_missing) $(CASE_MISSING))
	$(call expect_failure,utilization_missing,^ERROR database, \
	  $(MAKE) --no-print-directory utilization $(call CASE_OVERRIDES,utilization_missing) $(CASE_MISSING))
	$(call expect_failure,combined_drop_missing,^ERROR voltage file, \
	  $(MAKE) --no-print-directory combined-drop $(call CASE_OVERRIDES,combined_drop_missing) $(CASE_MISSING))
	@if [ -s $(STA_CASE_OUT)/missed.txt ]; then echo "checks that passed a bad input:" $$(cat $(STA_CASE_OUT)/missed.txt); exit 1; fi
	@echo "every check refused its bad and missing inputs"

.PHONY: flat-timing clock-insertion slvt-share utilization combined-drop checks-sta views-sta \
        checks-sta-views test-sta-checks hold-classes test-hold-classes hold-classes-case

# -----------------------------------------------------------------------------
# Timing reports
# -----------------------------------------------------------------------------

# The summary and the worst paths of each path group and clock pair of both
# levels, each alone with its neighbors' budgets, in both modes at SS and
# FF, from the netlists and parasitics of the levels' sign-off runs. The
# flat mesh's paths are those of the flat timing check, copied beside them.
REPORT_OUT          := $(STA_OUT)/timing_reports
REPORT_PATHS        ?= 5
REPORT_TILE_VIEWS   ?= build/ufd_mesh/tile

# $(call timing_report,LEVEL,MODE,CORNER,RUN,EXTRA_LIBERTY[,SDC])
define timing_report
	@mkdir -p $(REPORT_OUT)/logs
	@REPORT_TOP=$(1) REPORT_OUT=$(REPORT_OUT)/$(1)_$(2)_$(3).rpt REPORT_PATHS=$(REPORT_PATHS) \
	  REPORT_LIBERTY="$(strip $(call sta_liberty,$(3)) $(5))" REPORT_NETLIST=$(4)/layout/final.v \
	  REPORT_SPEF=$(4)/parasitics/$(3).spef REPORT_SDC=$(or $(6),constraints/$(1)_$(2).sdc) \
	  timeout $(STA_TIMEOUT_S) $(STA_TIMER) scripts/timing_reports.tcl \
	  > $(REPORT_OUT)/logs/$(1)_$(2)_$(3).log 2>&1 \
	  || { tail -n 20 $(REPORT_OUT)/logs/$(1)_$(2)_$(3).log; exit 1; }
	@grep -E "WNS|TNS|failing|^(setup|hold)  " $(REPORT_OUT)/$(1)_$(2)_$(3).rpt | sed 's/^/$(1) $(2) $(3)  /'
endef

timing-reports:
	@rm -rf $(REPORT_OUT)
	$(call timing_report,ufd_tile,func,SS,$(SIGNOFF_TILE_RUN))
	$(call timing_report,ufd_tile,func,FF,$(SIGNOFF_TILE_RUN))
	$(call timing_report,ufd_tile,shift,SS,$(SIGNOFF_TILE_RUN))
	$(call timing_report,ufd_tile,shift,FF,$(SIGNOFF_TILE_RUN))
	$(call timing_report,ufd_mesh,func,SS,$(SIGNOFF_MESH_RUN),$(REPORT_TILE_VIEWS)/ufd_tile_slow.lib)
	$(call timing_report,ufd_mesh,func,FF,$(SIGNOFF_MESH_RUN),$(REPORT_TILE_VIEWS)/ufd_tile_fast.lib)
	$(call timing_report,ufd_mesh,shift,SS,$(SIGNOFF_MESH_RUN),$(REPORT_TILE_VIEWS)/ufd_tile_slow.lib)
	$(call timing_report,ufd_mesh,shift,FF,$(SIGNOFF_MESH_RUN),$(REPORT_TILE_VIEWS)/ufd_tile_fast.lib)
	@test -f $(STA_OUT)/flat_timing.rpt || { echo "no flat timing report: make flat-timing first"; exit 1; }
	@for run in $(STA_OUT)/flat_timing/*_*; do \
	  test -f $$run/setup_paths.rpt -a -f $$run/hold_paths.rpt || { echo "flat paths of $$run missing"; exit 1; }; \
	  cat $$run/setup_paths.rpt $$run/hold_paths.rpt > $(REPORT_OUT)/flat_$$(basename $$run).rpt; \
	done
	@cp $(STA_OUT)/flat_timing.rpt $(REPORT_OUT)/flat_summary.rpt
	@echo "timing reports in $(REPORT_OUT)"

# The reports must refuse constraints with a clock that times no path,
# since that clock's group would be missing from every report.
REPORT_CASE_OUT      = $(STA_CASE_OUT)/timing_reports

test-timing-reports:
	@rm -rf $(REPORT_CASE_OUT) $(STA_CASE_OUT)/missed.txt
	@mkdir -p $(REPORT_CASE_OUT)
	@printf 'source constraints/ufd_tile_func.sdc\ncreate_clock -name spare -period 10000\n' \
	  > $(REPORT_CASE_OUT)/spare_clock.sdc
	$(call expect_failure,timing_reports_spare_clock,clock spare times no path, \
	  $(MAKE) --no-print-directory timing-report-case REPORT_OUT=$(REPORT_CASE_OUT)/spare_clock \
	  REPORT_CASE_SDC=$(REPORT_CASE_OUT)/spare_clock.sdc)
	@if [ -s $(STA_CASE_OUT)/missed.txt ]; then echo "checks that passed a bad input:" $$(cat $(STA_CASE_OUT)/missed.txt); exit 1; fi
	@echo "the timing reports refused every bad input"

timing-report-case:
	$(call timing_report,ufd_tile,func,SS,$(SIGNOFF_TILE_RUN),,$(REPORT_CASE_SDC))

.PHONY: timing-reports test-timing-reports timing-report-case
