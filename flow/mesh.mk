# =============================================================================
# mesh.mk
# Floorplan and placement of the mesh top
# =============================================================================

# -----------------------------------------------------------------------------
# Inputs and folders
# -----------------------------------------------------------------------------

MESH_DIR          := build/ufd_mesh
MESH_SCRIPTS      := flow/mesh
MESH_NETLIST      ?= $(MESH_SYNTH)/synth.v
MESH_TILE_NETLIST ?= $(TILE_SYNTH)/synth.v
MESH_TILE_LEF     := $(MESH_DIR)/tile/ufd_tile.lef
MESH_SDC_FILE     ?= constraints/ufd_mesh_func.sdc
MESH_SHIFT_SDC    ?= constraints/ufd_mesh_shift.sdc
MESH_SDC_FILES    := $(MESH_SDC_FILE) $(MESH_SHIFT_SDC) constraints/ufd_mesh_common.sdc
OPENROAD          ?= openroad

# The tile's views come from its own flow. They are copied here whenever
# their content changes, so that the top reruns on a new tile but never
# starts the tile's flow itself.
MESH_TILE_SOURCE  ?= build/ufd_tile
MESH_TILE_VIEWS   := $(MESH_DIR)/tile
MESH_TILE_SCAN    := $(MESH_TILE_VIEWS)/scan_stitch.rpt
MESH_TILE_LIBS    := $(foreach corner,slow typical fast,$(MESH_TILE_VIEWS)/ufd_tile_$(corner).lib)
MESH_TILE_GDS     := $(MESH_TILE_VIEWS)/final.gds

MESH_ENV = PLATFORM_DIR=$(PLATFORM_DIR) \
           RESULTS_DIR=$(MESH_DIR) \
           SYNTH_NETLIST_FILES=$(MESH_NETLIST) \
           TILE_NETLIST=$(MESH_TILE_NETLIST) \
           TILE_LEF=$(MESH_TILE_LEF) \
           SDC_FILE=$(MESH_SDC_FILE) \
           FUNC_SDC=$(MESH_SDC_FILE) \
           SHIFT_SDC=$(MESH_SHIFT_SDC) \
           TILE_VIEWS=$(MESH_TILE_VIEWS) \
           TILE_SCAN_REPORT=$(MESH_TILE_SCAN) \
           FINAL_SOURCE=$(MESH_FINAL_SOURCE) \
           PNR_HOOKS=$(PNR_HOOKS)

MESH_SETTINGS := $(MESH_SCRIPTS)/settings.tcl $(PNR_HOOKS)

$(MESH_TILE_VIEWS)/scan_stitch.rpt: FORCE
	@mkdir -p $(@D)
	@cmp -s $(MESH_TILE_SOURCE)/reports/scan_stitch.rpt $@ || cp $(MESH_TILE_SOURCE)/reports/scan_stitch.rpt $@

$(MESH_TILE_VIEWS)/%: FORCE
	@mkdir -p $(@D)
	@cmp -s $(MESH_TILE_SOURCE)/$* $@ || cp $(MESH_TILE_SOURCE)/$* $@

# $(call mesh_stage,SCRIPT,LOG[,VARIABLES]) runs one stage script and keeps
# its log.
define mesh_stage
	@mkdir -p $(MESH_DIR)/logs $(MESH_DIR)/reports
	$(MESH_ENV) $(3) $(PNR) $(PNR_OPTS) $(MESH_SCRIPTS)/$(1).tcl > $(2) 2>&1 || { tail -n 30 $(2); exit 1; }
endef

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------

floorplan-mesh: $(MESH_DIR)/4_grid.odb
cts-mesh: $(MESH_DIR)/6_cts.odb
route-mesh: $(MESH_DIR)/final.odb
place-mesh: $(MESH_DIR)/reports/place.rpt $(MESH_DIR)/reports/grid_drop.rpt
picture-mesh: $(MESH_DIR)/ufd_mesh_place.png $(MESH_DIR)/ufd_mesh_route.png $(MESH_DIR)/ufd_mesh_clock.png

$(MESH_DIR)/tile_area.tcl: $(MESH_TILE_NETLIST) $(MESH_SCRIPTS)/tile_area.tcl $(MESH_SETTINGS)
	$(call mesh_stage,tile_area,$(MESH_DIR)/logs/0_tile_area.log)

$(MESH_DIR)/1_floorplan.odb: $(MESH_NETLIST) $(MESH_TILE_LEF) $(MESH_DIR)/tile_area.tcl \
                             $(MESH_SCRIPTS)/floorplan.tcl $(MESH_SETTINGS)
	$(call mesh_stage,floorplan,$(MESH_DIR)/logs/1_floorplan.log)

$(MESH_DIR)/2_macros.odb: $(MESH_DIR)/1_floorplan.odb $(MESH_SCRIPTS)/macros.tcl $(MESH_SETTINGS)
	$(call mesh_stage,macros,$(MESH_DIR)/logs/2_macros.log)

$(MESH_DIR)/3_pins.odb: $(MESH_DIR)/2_macros.odb $(MESH_SCRIPTS)/pins.tcl $(MESH_SETTINGS)
	$(call mesh_stage,pins,$(MESH_DIR)/logs/3_pins.log)

$(MESH_DIR)/4_grid.odb: $(MESH_DIR)/3_pins.odb $(MESH_SCRIPTS)/grid.tcl $(MESH_SETTINGS)
	$(call mesh_stage,grid,$(MESH_DIR)/logs/4_grid.log)

$(MESH_DIR)/4_scan.odb: $(MESH_DIR)/4_grid.odb $(MESH_SCRIPTS)/scan_swap.tcl $(MESH_SETTINGS)
	$(call mesh_stage,scan_swap,$(MESH_DIR)/logs/4_scan.log)

$(MESH_DIR)/5_1_global.odb: $(MESH_DIR)/4_scan.odb $(MESH_SDC_FILES) $(MESH_TILE_LIBS) \
                            $(MESH_SCRIPTS)/global_place.tcl $(MESH_SETTINGS)
	$(call mesh_stage,global_place,$(MESH_DIR)/logs/5_1_global.log)

$(MESH_DIR)/5_1_stitch.odb: $(MESH_DIR)/5_1_global.odb $(MESH_TILE_SCAN) $(MESH_SCRIPTS)/scan_stitch.tcl $(MESH_SETTINGS)
	$(call mesh_stage,scan_stitch,$(MESH_DIR)/logs/5_1_stitch.log)

$(MESH_DIR)/5_2_detail.odb: $(MESH_DIR)/5_1_stitch.odb $(MESH_SCRIPTS)/detail_place.tcl $(MESH_SETTINGS)
	$(call mesh_stage,detail_place,$(MESH_DIR)/logs/5_2_detail.log)

# The tree stage orders the top's chain segments by clock branch, and the
# scan check holds the order to the rule and the stitched chains.
MESH_CORE_CHAINS  := 16
MESH_ORDER_CHECK   = python3 scripts/check_floorplan.py --chains $(MESH_CORE_CHAINS)

$(MESH_DIR)/6_cts.odb: $(MESH_DIR)/5_2_detail.odb $(MESH_SDC_FILES) $(MESH_TILE_LIBS) \
                      $(MESH_SCRIPTS)/cts.tcl $(MESH_SCRIPTS)/timing.tcl flow/scan_order.tcl $(MESH_SETTINGS) \
                      scripts/check_floorplan.py
	$(call mesh_stage,cts,$(MESH_DIR)/logs/6_cts.log)
	$(MESH_ORDER_CHECK) --scan-order $(MESH_DIR)/reports/scan_order.tsv \
	  --scan-chains $(MESH_DIR)/reports/scan_chains.txt > $(MESH_DIR)/reports/scan_order_check.rpt \
	  || { cat $(MESH_DIR)/reports/scan_order_check.rpt; exit 1; }

# The order check must refuse the small bad case in tests/cases/scan_order.
MESH_ORDER_CASE   := tests/cases/scan_order

test-check-scan-order: scripts/check_floorplan.py
	python3 scripts/check_floorplan.py --chains 3 --expect-fail $(MESH_ORDER_CASE)/expected_failures.txt \
	  --scan-order $(MESH_ORDER_CASE)/bad_order.tsv --scan-chains $(MESH_ORDER_CASE)/chains.txt

$(MESH_DIR)/7_route.odb: $(MESH_DIR)/6_cts.odb $(MESH_SCRIPTS)/route.tcl $(MESH_SCRIPTS)/timing.tcl $(MESH_SETTINGS)
	$(call mesh_stage,route,$(MESH_DIR)/logs/7_route.log)

# The final views come from the ECO round on the routed database;
# MESH_FINAL_SOURCE=7_route takes the route as it stands.
MESH_FINAL_SOURCE ?= 7_eco

$(MESH_DIR)/final.odb $(MESH_DIR)/final.def $(MESH_DIR)/final.v &: $(MESH_DIR)/$(MESH_FINAL_SOURCE).odb \
                      $(MESH_SCRIPTS)/final.tcl $(MESH_SCRIPTS)/timing.tcl $(MESH_SETTINGS)
	$(call mesh_stage,final,$(MESH_DIR)/logs/8_final.log)

# -----------------------------------------------------------------------------
# ECO
# -----------------------------------------------------------------------------

# A scripted round on the routed database, on extracted wires, for the
# last violations
$(MESH_DIR)/7_eco.odb: $(MESH_DIR)/7_route.odb $(MESH_SCRIPTS)/eco.tcl $(MESH_SCRIPTS)/timing.tcl $(MESH_SETTINGS)
	$(call mesh_stage,eco,$(MESH_DIR)/logs/7_eco.log)

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------

MESH_VIEWS        := $(MESH_DIR)/views
MESH_CORNERS      := slow typical fast
KLAYOUT           ?= klayout
MESH_CELL_GDS     := $(foreach tag,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
MESH_GDS_LEFS     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                     $(foreach tag,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
                     $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(abspath $(MESH_TILE_LEF))

# The kit ships the SRAM without a layout, so its cell stays empty.
$(MESH_DIR)/final.gds: $(MESH_DIR)/final.def $(MESH_TILE_GDS) $(MESH_SCRIPTS)/gds.py
	$(KLAYOUT) -zz -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(MESH_GDS_LEFS)" -rd def_file=$(MESH_DIR)/final.def \
	  -rd gds_files="$(MESH_CELL_GDS) $(MESH_TILE_GDS)" -rd top=ufd_mesh \
	  -rd allow_empty='fakeram_.*' -rd out=$@ \
	  -r $(MESH_SCRIPTS)/gds.py > $(MESH_DIR)/logs/9_gds.log 2>&1 || { tail -n 20 $(MESH_DIR)/logs/9_gds.log; exit 1; }

# The views are timed without the driving cells of the inputs, which a
# timing model would count into every arc.
$(MESH_VIEWS)/ufd_mesh_func.sdc: $(MESH_SDC_FILE) constraints/ufd_mesh_common.sdc
	@mkdir -p $(@D)
	sed '/set_driving_cell/d' constraints/ufd_mesh_common.sdc > $(@D)/ufd_mesh_common.sdc
	cp $(MESH_SDC_FILE) $@

# The shift mode's constraints go with the views, on the same common file.
$(MESH_VIEWS)/ufd_mesh_shift.sdc: $(MESH_SHIFT_SDC) $(MESH_VIEWS)/ufd_mesh_func.sdc
	cp $(MESH_SHIFT_SDC) $@

$(MESH_VIEWS)/ufd_mesh_%.lib $(MESH_VIEWS)/ufd_mesh_%.spef &: $(MESH_DIR)/final.odb $(MESH_VIEWS)/ufd_mesh_func.sdc \
                                                 $(MESH_TILE_LIBS) $(MESH_SCRIPTS)/views.tcl $(MESH_SCRIPTS)/timing.tcl
	$(call mesh_stage,views,$(MESH_DIR)/logs/10_views_$*.log,CORNER=$* VIEW_SDC=$(MESH_VIEWS)/ufd_mesh_func.sdc)

gds-mesh: $(MESH_DIR)/final.gds
views-mesh: $(foreach corner,$(MESH_CORNERS),$(MESH_VIEWS)/ufd_mesh_$(corner).lib) $(MESH_VIEWS)/ufd_mesh_shift.sdc gds-mesh

# -----------------------------------------------------------------------------
# Bump feed points
# -----------------------------------------------------------------------------

# The grid stage writes the feed points, and sign-off reads the committed
# copy, whose entries must equal those that the current floorplan gives.
# Comment lines are left out of the comparison.
MESH_POWER_SOURCES ?= signoff/ufd_mesh.power.toml
MESH_STALE_SOURCES := tests/cases/power_sources/stale.toml

power-sources: $(MESH_DIR)/4_grid.odb
	cp $(MESH_DIR)/power_sources.toml $(MESH_POWER_SOURCES)

check-power-sources: $(MESH_DIR)/4_grid.odb
	@test -s $(MESH_POWER_SOURCES) && test -s $(MESH_DIR)/power_sources.toml
	@diff <(grep -v '^#' $(MESH_POWER_SOURCES)) <(grep -v '^#' $(MESH_DIR)/power_sources.toml) > /dev/null || \
	  { echo "$(MESH_POWER_SOURCES) differs from the grid's feed points; make power-sources renews it"; \
	    diff <(grep -v '^#' $(MESH_POWER_SOURCES)) <(grep -v '^#' $(MESH_DIR)/power_sources.toml) | head -n 8; exit 1; }
	@echo "$(MESH_POWER_SOURCES) equals the grid's feed points"

# The check must refuse a copy with one feed point moved.
$(MESH_STALE_SOURCES): $(MESH_POWER_SOURCES) tests/cases/power_sources/gen_stale.py
	python3 tests/cases/power_sources/gen_stale.py $< $@

test-check-power-sources: $(MESH_STALE_SOURCES)
	@if $(MAKE) --no-print-directory check-power-sources MESH_POWER_SOURCES=$(MESH_STALE_SOURCES); then \
	  echo "the feed point check passed a stale copy"; exit 1; fi
	@echo "the feed point check refused the stale copy, as it must"

$(MESH_DIR)/reports/place.rpt: $(MESH_DIR)/5_2_detail.odb $(MESH_SCRIPTS)/report.tcl $(MESH_SETTINGS)
	$(call mesh_stage,report,$@)

$(MESH_DIR)/reports/grid_drop.rpt: $(MESH_DIR)/5_2_detail.odb $(MESH_SDC_FILES) \
                                   $(MESH_SCRIPTS)/grid_drop.tcl $(MESH_SETTINGS)
	$(call mesh_stage,grid_drop,$@)

$(MESH_DIR)/ufd_mesh_place.png: $(MESH_DIR)/5_2_detail.odb $(MESH_SCRIPTS)/picture.tcl $(MESH_SETTINGS)
	$(MESH_ENV) DEF_FILE=$(MESH_DIR)/5_2_detail.def PICTURE_STAGE=place QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit $(MESH_SCRIPTS)/picture.tcl \
	  > $(MESH_DIR)/logs/picture.log 2>&1 || { tail -n 30 $(MESH_DIR)/logs/picture.log; exit 1; }

# The routed picture's session also draws the clock tree.
$(MESH_DIR)/ufd_mesh_route.png $(MESH_DIR)/ufd_mesh_clock.png $(MESH_DIR)/ufd_mesh_clock_strip.png &: $(MESH_DIR)/final.def $(MESH_SCRIPTS)/picture.tcl $(MESH_SETTINGS)
	$(MESH_ENV) DEF_FILE=$(MESH_DIR)/final.def PICTURE_STAGE=route QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit $(MESH_SCRIPTS)/picture.tcl \
	  > $(MESH_DIR)/logs/picture_route.log 2>&1 || { tail -n 30 $(MESH_DIR)/logs/picture_route.log; exit 1; }

clean-mesh:
	rm -rf $(MESH_DIR)

.PHONY: floorplan-mesh place-mesh cts-mesh route-mesh gds-mesh views-mesh power-sources check-power-sources test-check-power-sources picture-mesh clean-mesh \
        test-check-scan-order
