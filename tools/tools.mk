# =============================================================================
# tools.mk
# Tool commands and their fixed options
# =============================================================================

# -----------------------------------------------------------------------------
# Commands
# -----------------------------------------------------------------------------

SYNTH          := gatesyn
PNR            := laypnr
SIM            := poppy
EQUIV          := eqcheck

# -----------------------------------------------------------------------------
# Threads
# -----------------------------------------------------------------------------

# Thread counts are pinned, so that a stage takes the same time on every
# machine of this kind and leaves cores for a second job beside it.
SYNTH_THREADS  := 8
PNR_THREADS    := 8
SIM_THREADS    := 4
EQUIV_THREADS  := 8

# -----------------------------------------------------------------------------
# Fixed options
# -----------------------------------------------------------------------------

PNR_OPTS       := -exit -no_init -no_splash -threads $(PNR_THREADS)

# Procedures of the flow that wrap the router's own options and messages
PNR_HOOKS      := tools/pnr_hooks.tcl

SIM_OPTS       := --threads $(SIM_THREADS)

# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------

# The project's own checking runs (scan shift, four-state reset) take two
# threads, so that they fit beside a flow job.
SIM_CHECK_THREADS := 2
SIM_CHECK_TIME_S  := 900
SIM_NETLIST_OPTS  := -nospecify

# $(call sim_check,TOP,ARGUMENTS) compiles and runs one bench in four
# states and exits non-zero on a failed check or a time-out.
sim_check = timeout $(SIM_CHECK_TIME_S) $(SIM) sim --threads $(SIM_CHECK_THREADS) \
            --build-threads $(SIM_CHECK_THREADS) --top $(1) $(2)

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

SYNTH_SCRIPT   := tools/synth.tcl
SYNTH_RUN       = $(SYNTH) $(SYNTH_SCRIPT)

# -----------------------------------------------------------------------------
# Equivalence
# -----------------------------------------------------------------------------

EQUIV_JOB      := tools/equiv_job.yaml
EQUIV_BUDGET_S := 600

empty          :=
space          := $(empty) $(empty)
comma          := ,
quoted_list     = $(subst $(space),$(comma)$(space),$(foreach word,$(1),'$(word)'))

# $(call equivalence,TOP,FOLDER,RTL,NETLIST,STAGES,LIBERTY,CLOCKS,DROPPED)
# proves NETLIST equal to RTL, with the outputs DROPPED taken off both.
# The checker refuses a path through a link and inputs in its working
# folder, so it runs in the real folder with its inputs one level below.
define equivalence
	rm -rf $(2)
	mkdir -p $(2)/in
	$(SYNTH) ref --top $(1) $(addprefix --lib ,$(6)) $(addprefix --remove-port ,$(8)) \
	  --findings $(2)/in/findings.txt -o $(2)/in/ref.v $(3)
	python3 tools/drop_ports.py $(8) < $(4) > $(2)/in/net.v
	cp -r $(5) $(2)/in/stages
	sed -e "s|@TOP@|$(1)|" \
	    -e "s|@LIBERTY@|$(call quoted_list,$(6))|" \
	    -e "s|@CLOCKS@|$(call quoted_list,$(7))|" \
	    -e "s|@THREADS@|$(EQUIV_THREADS)|" \
	    -e "s|@BUDGET@|$(EQUIV_BUDGET_S)|" \
	    $(EQUIV_JOB) > $(2)/job.yaml
	cd $$(readlink -f $(2)) && $(EQUIV) --config job.yaml
endef
