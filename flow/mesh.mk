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
MESH_TILE_LEF     ?= build/ufd_tile/ufd_tile.lef
MESH_SDC_FILE     ?= constraints/ufd_mesh_func.sdc
OPENROAD          ?= openroad

MESH_ENV = PLATFORM_DIR=$(PLATFORM_DIR) \
           RESULTS_DIR=$(MESH_DIR) \
           SYNTH_NETLIST_FILES=$(MESH_NETLIST) \
           TILE_NETLIST=$(MESH_TILE_NETLIST) \
           TILE_LEF=$(MESH_TILE_LEF) \
           SDC_FILE=$(MESH_SDC_FILE)

MESH_SETTINGS := $(MESH_SCRIPTS)/settings.tcl

# $(call mesh_stage,SCRIPT,LOG) runs one stage script and keeps its log.
define mesh_stage
	@mkdir -p $(MESH_DIR)/logs $(MESH_DIR)/reports
	$(MESH_ENV) $(PNR) $(PNR_OPTS) $(MESH_SCRIPTS)/$(1).tcl > $(2) 2>&1 || { tail -n 30 $(2); exit 1; }
endef

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------

floorplan-mesh: $(MESH_DIR)/4_grid.odb
place-mesh: $(MESH_DIR)/reports/place.rpt $(MESH_DIR)/reports/grid_drop.rpt
picture-mesh: $(MESH_DIR)/ufd_mesh_place.png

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

$(MESH_DIR)/5_1_global.odb: $(MESH_DIR)/4_grid.odb $(MESH_SDC) \
                            $(MESH_SCRIPTS)/global_place.tcl $(MESH_SETTINGS)
	$(call mesh_stage,global_place,$(MESH_DIR)/logs/5_1_global.log)

$(MESH_DIR)/5_2_detail.odb: $(MESH_DIR)/5_1_global.odb $(MESH_SCRIPTS)/detail_place.tcl $(MESH_SETTINGS)
	$(call mesh_stage,detail_place,$(MESH_DIR)/logs/5_2_detail.log)

$(MESH_DIR)/reports/place.rpt: $(MESH_DIR)/5_2_detail.odb $(MESH_SCRIPTS)/report.tcl $(MESH_SETTINGS)
	$(call mesh_stage,report,$@)

$(MESH_DIR)/reports/grid_drop.rpt: $(MESH_DIR)/5_2_detail.odb $(MESH_SDC) \
                                   $(MESH_SCRIPTS)/grid_drop.tcl $(MESH_SETTINGS)
	$(call mesh_stage,grid_drop,$@)

$(MESH_DIR)/ufd_mesh_place.png: $(MESH_DIR)/5_2_detail.odb $(MESH_SCRIPTS)/picture.tcl $(MESH_SETTINGS)
	$(MESH_ENV) QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit $(MESH_SCRIPTS)/picture.tcl \
	  > $(MESH_DIR)/logs/picture.log 2>&1 || { tail -n 30 $(MESH_DIR)/logs/picture.log; exit 1; }

clean-mesh:
	rm -rf $(MESH_DIR)

.PHONY: floorplan-mesh place-mesh picture-mesh clean-mesh
