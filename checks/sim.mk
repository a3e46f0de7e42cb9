# =============================================================================
# sim.mk
# Simulation checks of the bench and netlists
# =============================================================================

# -----------------------------------------------------------------------------
# Folders and netlists
# -----------------------------------------------------------------------------

CHECKS_SIM_DIR    := build/checks_sim
SIM_CELL_DIR      := $(CHECKS_SIM_DIR)/cells
KIT_CELL_DIR      := $(PLATFORM_DIR)/verilog/stdcell
KIT_CELL_MODELS   := $(wildcard $(KIT_CELL_DIR)/asap7sc7p5t_*.v) $(KIT_CELL_DIR)/empty.v
SRAM_MODEL        := sim/fakeram_256x64.v

# The newest netlist of each level that carries stitched chains. Either can
# be named on the command line instead.
TILE_SCAN_NETLIST ?= $(firstword $(wildcard build/ufd_tile/final.v build/ufd_tile/place.v \
                                            build/ufd_tile/scan_stitch.v))
MESH_SCAN_NETLIST ?= $(firstword $(wildcard build/ufd_mesh/final.v build/ufd_mesh/5_2_detail.v \
                                            build/ufd_mesh/5_1_stitch.v))

# The four-state run takes each level's final netlist where it exists, and
# otherwise its newest. REQUIRE_FINAL=1 refuses anything but final ones.
FINAL_NETLISTS    := $(wildcard build/ufd_mesh/final.v build/ufd_tile/final.v)
FOUR_STATE_TOP    ?= $(firstword $(wildcard build/ufd_mesh/final.v build/synth/ufd_mesh/synth.v))
FOUR_STATE_TILE   ?= $(firstword $(wildcard build/ufd_tile/final.v build/ufd_tile/place.v \
                                            build/ufd_tile/scan_stitch.v build/synth/ufd_tile/synth.v))

# Flops that the specification keeps off the chains: the reset
# synchronizers, the four handshake synchronizers and the two handshake
# requests held under scan_mode.
MESH_SCAN_KEPT_OFF := u_(core|ring)_reset_sync\. u_ring_node\.u_sync_ u_ring_node\.(cfg|status)_req_q

# -----------------------------------------------------------------------------
# Cell models
# -----------------------------------------------------------------------------

# The kit models its RVT cells only. The LVT and SLVT cells have the same
# functions and pins, so their models are copies with the flavor renamed,
# made here outside the repository.
$(SIM_CELL_DIR)/models.txt: $(KIT_CELL_MODELS)
	@mkdir -p $(@D)
	@rm -f $(@D)/*.v
	@for flavor in L SL; do \
	  for model in $(KIT_CELL_MODELS); do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavor/g" $$model > $(@D)/$$(basename $$model .v)_$$flavor.v; \
	  done; \
	done
	@ls $(KIT_CELL_MODELS) $(@D)/*.v > $@

SCAN_TRACE_CELLS  = $(addprefix --cells ,$(KIT_CELL_MODELS) $(SRAM_MODEL))

# -----------------------------------------------------------------------------
# Scan shift
# -----------------------------------------------------------------------------

SCAN_BENCH_FILES  := tb/scan/ufd_scan_shift_check.sv
TILE_SCAN_TRACE   := --top ufd_tile --chains 16 --end-latch
MESH_SCAN_TRACE   := --top ufd_mesh --chains 17 --block ufd_tile --block-chains 16 \
                     $(foreach pattern,$(MESH_SCAN_KEPT_OFF),--exempt '$(pattern)')

# $(call scan_shift,CHECK,FOLDER,NETLISTS,TRACE,BENCH,CHAINS,EXPECTED)
# traces the chains of the netlists, shifts a pattern through each and
# writes FOLDER/report.txt. With EXPECTED it must refuse the netlists with
# the faults that the file lists. The netlists are copied first, because a
# flow run may rewrite them while the check reads them.
define scan_shift
	@rm -rf $(2)
	@mkdir -p $(2)/in
	@start=$$(date +%s); \
	files=""; sources=""; index=0; \
	for netlist in $(3); do \
	  index=$$((index + 1)); \
	  copy=$(2)/in/$${index}_$$(basename $$netlist); \
	  cp $$netlist $$copy; \
	  files="$$files $$copy"; \
	  sources="$$sources --netlist $$netlist:$$copy"; \
	done; \
	python3 scripts/scan_trace.py $$(printf -- ' --netlist %s' $$files) $(SCAN_TRACE_CELLS) $(4) \
	  --json $(2)/trace.json --expect $(2)/chains.txt > $(2)/trace.log 2>&1 || true; \
	status=none; \
	if [ -s $(2)/chains.txt ]; then \
	  status=0; \
	  $(call sim_check,$(basename $(notdir $(5))),$(SIM_NETLIST_OPTS) $$(cat $(SIM_CELL_DIR)/models.txt) \
	    $$files $(SRAM_MODEL) $(SCAN_BENCH_FILES) $(5) +chains=$(2)/chains.txt) > $(2)/shift.log 2>&1 || status=$$?; \
	fi; \
	python3 scripts/scan_shift_report.py --check $(1) $$sources --chains $(6) \
	  --trace $(2)/trace.json --log $(2)/shift.log --sim-status $$status \
	  --seconds $$(( $$(date +%s) - start )) --report $(2)/report.txt $(if $(7),--expect-fail $(7))
endef

scan-shift-tile: $(SIM_CELL_DIR)/models.txt
	@test -n "$(TILE_SCAN_NETLIST)" || { rm -rf $(CHECKS_SIM_DIR)/scan_shift_tile; mkdir -p $(CHECKS_SIM_DIR)/scan_shift_tile; \
	  echo "scan_shift_tile FAIL: no stitched netlist of the tile in build/ufd_tile" \
	  | tee $(CHECKS_SIM_DIR)/scan_shift_tile/report.txt; exit 1; }
	$(call scan_shift,scan_shift_tile,$(CHECKS_SIM_DIR)/scan_shift_tile,$(TILE_SCAN_NETLIST),$(TILE_SCAN_TRACE),tb/scan/ufd_tile_scan_tb.sv,16)

scan-shift-mesh: $(SIM_CELL_DIR)/models.txt
	@test -n "$(MESH_SCAN_NETLIST)" -a -n "$(TILE_SCAN_NETLIST)" || { rm -rf $(CHECKS_SIM_DIR)/scan_shift_mesh; mkdir -p $(CHECKS_SIM_DIR)/scan_shift_mesh; \
	  echo "scan_shift_mesh FAIL: no stitched netlist of the top in build/ufd_mesh (or of the tile)" \
	  | tee $(CHECKS_SIM_DIR)/scan_shift_mesh/report.txt; exit 1; }
	$(call scan_shift,scan_shift_mesh,$(CHECKS_SIM_DIR)/scan_shift_mesh,$(MESH_SCAN_NETLIST) $(TILE_SCAN_NETLIST),$(MESH_SCAN_TRACE),tb/scan/ufd_mesh_scan_tb.sv,17)

# -----------------------------------------------------------------------------
# Four-state reset
# -----------------------------------------------------------------------------

FOUR_STATE_DIR    := $(CHECKS_SIM_DIR)/four_state
FOUR_STATE_BENCH  := tb/reset/ufd_four_state_tb.sv
RTL_CENSUS        := tb/reset/ufd_four_state_flops.sv
RTL_MODELS        := $(wildcard sim/*.v)

# $(call four_state_run,NAME,FOLDER,FILES,OPTIONS) runs the bench on one
# set of sources and leaves FOLDER/NAME.log and FOLDER/NAME.status. FILES
# hold a flop census module, the stand-in for RTL or one made from the
# netlists.
define four_state_run
	status=0; \
	$(call sim_check,ufd_four_state_tb,$(4) $(3) $(FOUR_STATE_BENCH)) > $(2)/$(1).log 2>&1 || status=$$?; \
	echo $$status > $(2)/$(1).status
endef

four-state: $(SIM_CELL_DIR)/models.txt
	@test -z "$(REQUIRE_FINAL)" -o "$(words $(FINAL_NETLISTS))" = 2 || { rm -rf $(FOUR_STATE_DIR); mkdir -p $(FOUR_STATE_DIR); \
	  echo "four_state FAIL: the final netlists of both levels are needed" | tee $(FOUR_STATE_DIR)/report.txt; exit 1; }
	@test -n "$(FOUR_STATE_TOP)" -a -n "$(FOUR_STATE_TILE)" || { rm -rf $(FOUR_STATE_DIR); mkdir -p $(FOUR_STATE_DIR); \
	  echo "four_state FAIL: no netlist of the top or of the tile" | tee $(FOUR_STATE_DIR)/report.txt; exit 1; }
	@rm -rf $(FOUR_STATE_DIR)
	@mkdir -p $(FOUR_STATE_DIR)/in
	@cp $(FOUR_STATE_TOP) $(FOUR_STATE_DIR)/in/top.v
	@cp $(FOUR_STATE_TILE) $(FOUR_STATE_DIR)/in/tile.v
	@start=$$(date +%s); \
	$(call four_state_run,rtl,$(FOUR_STATE_DIR),$(MESH_RTL) $(RTL_MODELS) $(RTL_CENSUS)); \
	python3 scripts/four_state_flops.py --netlist $(FOUR_STATE_DIR)/in/top.v --netlist $(FOUR_STATE_DIR)/in/tile.v \
	  --output $(FOUR_STATE_DIR)/flops.sv > $(FOUR_STATE_DIR)/flops.log 2>&1 || true; \
	$(call four_state_run,netlist,$(FOUR_STATE_DIR),$(FOUR_STATE_DIR)/in/top.v $(FOUR_STATE_DIR)/in/tile.v $(SRAM_MODEL) $(FOUR_STATE_DIR)/flops.sv,$(SIM_NETLIST_OPTS) $$(cat $(SIM_CELL_DIR)/models.txt)); \
	python3 scripts/four_state_report.py \
	  --run rtl:$(FOUR_STATE_DIR)/rtl.log:$$(cat $(FOUR_STATE_DIR)/rtl.status) \
	  --run netlist:$(FOUR_STATE_DIR)/netlist.log:$$(cat $(FOUR_STATE_DIR)/netlist.status) \
	  --source top:$(FOUR_STATE_TOP):$(FOUR_STATE_DIR)/in/top.v \
	  --source tile:$(FOUR_STATE_TILE):$(FOUR_STATE_DIR)/in/tile.v \
	  --note "$(if $(filter 2,$(words $(FINAL_NETLISTS))),final netlists of both levels,final netlists not present: the netlist run takes the newest of each level)" \
	  --seconds $$(( $$(date +%s) - start )) --report $(FOUR_STATE_DIR)/report.txt

# -----------------------------------------------------------------------------
# Expected failures
# -----------------------------------------------------------------------------

SCAN_CASES        := tests/cases/scan
FOUR_STATE_CASES  := tests/cases/four_state
SIM_TEST_DIR      := $(CHECKS_SIM_DIR)/tests
NO_RESET_RTL      := $(filter-out rtl/ufd_correction_packer.sv,$(MESH_RTL)) \
                     $(FOUR_STATE_CASES)/ufd_correction_packer_no_reset.sv

# The good pair must pass, so that a refusal of a broken copy shows the
# fault and not the harness. Each broken copy must fail with its faults.
test-sim-checks: $(SIM_CELL_DIR)/models.txt
	$(call scan_shift,scan_shift_tile_good,$(SIM_TEST_DIR)/tile_good,$(SCAN_CASES)/tile_good.v,$(TILE_SCAN_TRACE),tb/scan/ufd_tile_scan_tb.sv,16)
	$(call scan_shift,scan_shift_mesh_good,$(SIM_TEST_DIR)/mesh_good,$(SCAN_CASES)/mesh_good.v $(SCAN_CASES)/tile_good.v,$(MESH_SCAN_TRACE),tb/scan/ufd_mesh_scan_tb.sv,17)
	$(call scan_shift,scan_shift_tile_broken,$(SIM_TEST_DIR)/tile_broken,$(SCAN_CASES)/tile_broken.v,$(TILE_SCAN_TRACE),tb/scan/ufd_tile_scan_tb.sv,16,$(SCAN_CASES)/tile_broken.expected)
	$(call scan_shift,scan_shift_tile_gate,$(SIM_TEST_DIR)/tile_gate,$(SCAN_CASES)/tile_gate.v,$(TILE_SCAN_TRACE),tb/scan/ufd_tile_scan_tb.sv,16,$(SCAN_CASES)/tile_gate.expected)
	$(call scan_shift,scan_shift_mesh_broken,$(SIM_TEST_DIR)/mesh_broken,$(SCAN_CASES)/mesh_broken.v $(SCAN_CASES)/tile_good.v,$(MESH_SCAN_TRACE),tb/scan/ufd_mesh_scan_tb.sv,17,$(SCAN_CASES)/mesh_broken.expected)
	@rm -rf $(SIM_TEST_DIR)/no_reset
	@mkdir -p $(SIM_TEST_DIR)/no_reset
	@start=$$(date +%s); \
	$(call four_state_run,rtl,$(SIM_TEST_DIR)/no_reset,$(NO_RESET_RTL) $(RTL_MODELS) $(RTL_CENSUS)); \
	python3 scripts/four_state_report.py --check four_state_no_reset \
	  --run rtl:$(SIM_TEST_DIR)/no_reset/rtl.log:$$(cat $(SIM_TEST_DIR)/no_reset/rtl.status) \
	  --seconds $$(( $$(date +%s) - start )) --report $(SIM_TEST_DIR)/no_reset/report.txt \
	  --expect-fail $(FOUR_STATE_CASES)/expected_failures.txt
	@echo "test-sim-checks: every bad input was refused and every good one passed"

sim-cases:
	python3 $(SCAN_CASES)/gen_scan_cases.py
	python3 $(FOUR_STATE_CASES)/gen_no_reset.py

.PHONY: scan-shift-tile scan-shift-mesh four-state test-sim-checks sim-cases

# -----------------------------------------------------------------------------
# Reach of the inactive elements
# -----------------------------------------------------------------------------

REACH_DIR         := $(CHECKS_SIM_DIR)/reach
REACH_BENCH       := tb/ufd_tb_pkg.sv tb/ufd_mesh_tb.sv tb/reach/ufd_mesh_reach_tb.sv
BENCH_TESTS       := $(shell python3 -c 'import json, sys; print(" ".join(arg.split("=", 1)[1] for arg in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' design.json)

# The bench runs once for each of its cases inside the reach checks, and a
# run passes only with both verdicts in its log.
reach-check:
	@rm -rf $(REACH_DIR)
	@mkdir -p $(REACH_DIR)
	@failed=""; \
	for test in $(BENCH_TESTS); do \
	  log=$(REACH_DIR)/$$test.log; \
	  if $(call sim_check,ufd_mesh_reach_tb,$(MESH_RTL) $(RTL_MODELS) $(REACH_BENCH) +test=$$test) > $$log 2>&1 \
	     && grep -q "^BENCH PASS" $$log && grep -q "^REACH PASS" $$log; then :; else failed="$$failed $$test"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "reach_check FAIL:$$failed" | tee $(REACH_DIR)/report.txt; exit 1; fi; \
	echo "reach_check PASS: $(words $(BENCH_TESTS)) runs" | tee $(REACH_DIR)/report.txt

.PHONY: reach-check

# -----------------------------------------------------------------------------
# Latency at the end of the sweep budget
# -----------------------------------------------------------------------------

LATENCY_DIR       := $(CHECKS_SIM_DIR)/latency
LATENCY_LIMIT     ?= 19200
LATENCY_TEST      ?= budget_end
LATENCY_BENCH     := tb/ufd_tb_pkg.sv tb/ufd_mesh_tb.sv

# The run passes only with BENCH PASS in its log and exactly one
# latency figure, a whole number no larger than the limit.
latency-check:
	@rm -rf $(LATENCY_DIR)
	@mkdir -p $(LATENCY_DIR)
	@log=$(LATENCY_DIR)/$(LATENCY_TEST).log; \
	start=$$(date +%s); \
	status=0; \
	$(call sim_check,ufd_mesh_tb,$(MESH_RTL) $(RTL_MODELS) $(LATENCY_BENCH) +test=$(LATENCY_TEST)) > $$log 2>&1 || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	figures=$$(sed -n 's/^FIGURE latency_cycles //p' $$log); \
	count=$$(printf '%s' "$$figures" | awk 'END { print NR }'); \
	if [ $$status -ne 0 ]; then \
	  verdict="FAIL: the $(LATENCY_TEST) run exited with status $$status"; \
	elif ! grep -q '^BENCH PASS$$' $$log; then \
	  verdict="FAIL: no BENCH PASS in the $(LATENCY_TEST) run"; \
	elif [ "$$count" != 1 ]; then \
	  verdict="FAIL: $$count latency figures in the $(LATENCY_TEST) run, expected one"; \
	elif ! [[ "$$figures" =~ ^[0-9]+$$ ]]; then \
	  verdict="FAIL: latency figure '$$figures' is not a number of cycles"; \
	elif [ "$$figures" -gt $(LATENCY_LIMIT) ]; then \
	  verdict="FAIL: $$figures cycles, over the limit of $(LATENCY_LIMIT)"; \
	else \
	  verdict="PASS: $$figures cycles against a limit of $(LATENCY_LIMIT)"; \
	fi; \
	echo "latency_check $$verdict ($(LATENCY_TEST) run, $$seconds s)" | tee $(LATENCY_DIR)/report.txt; \
	case "$$verdict" in PASS*) ;; *) exit 1 ;; esac

# The default run must pass, so that each refusal below shows its own
# fault: a limit under the measured figure, a run without the figure and
# a run that cannot start.
test-latency-check:
	@$(MAKE) --no-print-directory latency-check LATENCY_DIR=$(SIM_TEST_DIR)/latency_good
	@for refusal in "LATENCY_LIMIT=19000:over the limit" "LATENCY_TEST=budget:latency figures" \
	                "LATENCY_TEST=no_such_case:exited with status"; do \
	  setting=$${refusal%%:*}; \
	  reason=$${refusal#*:}; \
	  folder=$(SIM_TEST_DIR)/latency_$${setting##*=}; \
	  if $(MAKE) --no-print-directory latency-check LATENCY_DIR=$$folder $$setting > /dev/null 2>&1; then \
	    echo "test-latency-check FAIL: latency-check passed with $$setting"; exit 1; \
	  fi; \
	  if ! grep -q "^latency_check FAIL: .*$$reason" $$folder/report.txt; then \
	    echo "test-latency-check FAIL: latency-check with $$setting failed for another reason"; \
	    cat $$folder/report.txt; exit 1; \
	  fi; \
	  echo "refused with $$setting: $$(cat $$folder/report.txt)"; \
	done
	@echo "test-latency-check: the good run passed and every bad input was refused"

.PHONY: latency-check test-latency-check
