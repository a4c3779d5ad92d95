PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR     ?= $(PROJECT_ROOT)/build/flow
RTL_FILES    ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
FLOW_THREADS ?= 8
# The route and ECO stages' time is mostly detailed routing, which they run with more
# threads; their counts are pinned, as every stage's is.
ROUTE_THREADS ?= 14
ECO_THREADS  ?= 14
PDK_ROOT     ?= /opt/pdk
FLOW_HOME    ?= /opt/orfs/flow

SYNTH_RTL    = $(abspath $(RTL_FILES))
FLOW_SCRIPTS = $(PROJECT_ROOT)/flow/scripts
OPENROAD_RUN = openroad -no_init -threads $(FLOW_THREADS) -exit
ORFS_WORK    = $(FLOW_DIR)/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/ihp-sg13g2/vdsp/base
ORFS_REPORTS = $(ORFS_WORK)/reports/ihp-sg13g2/vdsp/base

export PROJECT_ROOT FLOW_DIR PDK_ROOT FLOW_HOME

# STAGE STAMPS
# A stage reruns when the content of its inputs changes, never on a file date alone.
# Each stamp is named by a hash of the stage's inputs and of the stamp before it.
content_hash = $(firstword $(shell cat $(sort $(1)) /dev/null | sha256sum))
chain_hash = $(firstword $(shell echo $(1) $(call content_hash,$(2)) | sha256sum))

SYNTH_HASH     := $(call content_hash,$(SYNTH_RTL) $(PROJECT_ROOT)/flow/config.mk $(PROJECT_ROOT)/constraints/func.sdc $(FLOW_SCRIPTS)/canonical_netlist.py)
FLOORPLAN_HASH := $(call chain_hash,$(SYNTH_HASH),$(addprefix $(FLOW_SCRIPTS)/,setup.tcl floorplan.tcl pins.tcl pdn.tcl) $(PROJECT_ROOT)/flow/pins.csv)
PLACE_HASH     := $(call chain_hash,$(FLOORPLAN_HASH),$(addprefix $(FLOW_SCRIPTS)/,place.tcl stage_timing.tcl clone_registers.tcl scan_chains.tcl reports.tcl) $(PROJECT_ROOT)/constraints/func.sdc)
EARLY_HASH     := $(call chain_hash,$(PLACE_HASH),$(wildcard $(PROJECT_ROOT)/constraints/*.sdc $(PROJECT_ROOT)/signoff/*.toml $(PROJECT_ROOT)/design.json))

SYNTH_STAMP     = $(FLOW_DIR)/stamps/1_synth.$(SYNTH_HASH)
FLOORPLAN_STAMP = $(FLOW_DIR)/stamps/2_floorplan.$(FLOORPLAN_HASH)
PLACE_STAMP     = $(FLOW_DIR)/stamps/3_place.$(PLACE_HASH)
EARLY_STAMP     = $(FLOW_DIR)/stamps/early.$(EARLY_HASH)

.PHONY: synth floorplan place picture check-floorplan early-ci flow-ci clean-flow

synth: $(SYNTH_STAMP)
floorplan: $(FLOORPLAN_STAMP)
place: $(PLACE_STAMP)
early-ci: $(EARLY_STAMP)

# SYNTHESIS
# Synthesis names the buffers that it adds last in an order that changes from run to
# run, and the placer's result follows that order. canonical_netlist.py names them in
# the order of their output nets, so that the same RTL gives the same netlist file.
$(SYNTH_STAMP):
	rm -rf $(ORFS_WORK) $(FLOW_DIR)/stamps/1_synth.*
	mkdir -p $(FLOW_DIR)/stamps $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk \
	  WORK_HOME=$(ORFS_WORK) NUM_CORES=$(FLOW_THREADS) RTL_FILES="$(SYNTH_RTL)" synth
	python3 $(FLOW_SCRIPTS)/canonical_netlist.py $(ORFS_RESULTS)/1_2_yosys.v $(FLOW_DIR)/1_synth.v
	cp $(ORFS_REPORTS)/synth_stat.txt $(FLOW_DIR)/reports/1_synth_stat.txt
	touch $@

# FLOORPLAN
$(FLOORPLAN_STAMP): $(SYNTH_STAMP)
	rm -f $(FLOW_DIR)/stamps/2_floorplan.*
	cd $(FLOW_DIR) && $(OPENROAD_RUN) -log logs/2_floorplan.log $(FLOW_SCRIPTS)/floorplan.tcl
	touch $@

# PLACEMENT
$(PLACE_STAMP): $(FLOORPLAN_STAMP)
	rm -f $(FLOW_DIR)/stamps/3_place.*
	cd $(FLOW_DIR) && $(OPENROAD_RUN) -log logs/3_place.log $(FLOW_SCRIPTS)/place.tcl
	touch $@

# The GUI renders without a display when Qt draws offscreen.
picture: $(PLACE_STAMP)
	cd $(FLOW_DIR) && QT_QPA_PLATFORM=offscreen openroad -no_init -gui $(FLOW_SCRIPTS)/picture.tcl

# CHECKS
check-floorplan: $(PLACE_STAMP)
	openroad -no_init -python -exit $(PROJECT_ROOT)/scripts/check_floorplan.py $(FLOW_DIR)

# Early sign-off of the constraints on the placed database. Its stamp spares a second
# run on the same database, constraints and configuration.
$(EARLY_STAMP): $(PLACE_STAMP)
	rm -f $(FLOW_DIR)/stamps/early.*
	cd $(PROJECT_ROOT) && signoff run signoff/vdsp.toml --early $(FLOW_DIR)/3_place.odb
	touch $@

flow-ci: place check-floorplan early-ci

clean-flow:
	rm -rf $(FLOW_DIR)

# STAGES AFTER PLACEMENT
CTS_HASH   := $(call chain_hash,$(PLACE_HASH),$(addprefix $(FLOW_SCRIPTS)/,setup.tcl stage_timing.tcl cts.tcl) $(PROJECT_ROOT)/constraints/func.sdc)
ROUTE_HASH := $(call chain_hash,$(CTS_HASH) threads$(ROUTE_THREADS),$(FLOW_SCRIPTS)/route.tcl)
# Each round of the ECO has a stamp of its own, named by the scripts of a round, so that
# a change to the stage's round count goes on from the rounds already made. The thread
# count is part of it.
ROUND_HASH := $(call chain_hash,$(ROUTE_HASH) threads$(ECO_THREADS),$(addprefix $(FLOW_SCRIPTS)/,eco.tcl extract.tcl))
ECO_HASH   := $(call chain_hash,$(ROUND_HASH),$(FLOW_SCRIPTS)/eco_rounds.sh)
SIZE_HASH  := $(call chain_hash,$(ECO_HASH) threads$(ECO_THREADS),$(addprefix $(FLOW_SCRIPTS)/,eco_size.tcl extract.tcl))
FINAL_HASH := $(call chain_hash,$(SIZE_HASH),$(FLOW_SCRIPTS)/finish.tcl)
GDS_HASH   := $(call chain_hash,$(FINAL_HASH),$(PROJECT_ROOT)/flow/flow.mk)

CTS_STAMP   = $(FLOW_DIR)/stamps/4_cts.$(CTS_HASH)
ROUTE_STAMP = $(FLOW_DIR)/stamps/5_route.$(ROUTE_HASH)
ECO_STAMP   = $(FLOW_DIR)/stamps/5_eco.$(ECO_HASH)
SIZE_STAMP  = $(FLOW_DIR)/stamps/5_size.$(SIZE_HASH)
FINAL_STAMP = $(FLOW_DIR)/stamps/6_final.$(FINAL_HASH)
GDS_STAMP   = $(FLOW_DIR)/stamps/6_gds.$(GDS_HASH)

.PHONY: cts route final gds route-picture

cts: $(CTS_STAMP)
route: $(ROUTE_STAMP)
final: $(FINAL_STAMP)
gds: $(GDS_STAMP)

# CLOCK TREE
$(CTS_STAMP): $(PLACE_STAMP)
	rm -f $(FLOW_DIR)/stamps/4_cts.*
	cd $(FLOW_DIR) && $(OPENROAD_RUN) -log logs/4_cts.log $(FLOW_SCRIPTS)/cts.tcl
	touch $@

# ROUTING
$(ROUTE_STAMP): $(CTS_STAMP)
	rm -f $(FLOW_DIR)/stamps/5_route.*
	cd $(FLOW_DIR) && openroad -no_init -threads $(ROUTE_THREADS) -exit -log logs/5_route.log $(FLOW_SCRIPTS)/route.tcl
	touch $@

route-picture: $(ROUTE_STAMP)
	cd $(FLOW_DIR) && QT_QPA_PLATFORM=offscreen openroad -no_init -gui $(FLOW_SCRIPTS)/route_picture.tcl

# TIMING ECO ON THE ROUTED DATABASE
$(ECO_STAMP): $(ROUTE_STAMP)
	rm -f $(FLOW_DIR)/stamps/5_eco.*
	ROUND_HASH=$(ROUND_HASH) ECO_THREADS=$(ECO_THREADS) bash $(FLOW_SCRIPTS)/eco_rounds.sh
	touch $@

# SIZING ECO ON THE ROUTED DATABASE
# Upsizes cells in place on the paths that the ECO rounds leave, timed on their
# extraction, and reroutes the resized cells' nets (flow/scripts/eco_size.tcl).
$(SIZE_STAMP): $(ECO_STAMP)
	rm -f $(FLOW_DIR)/stamps/5_size.*
	cd $(FLOW_DIR) && openroad -no_init -threads $(ECO_THREADS) -exit -log logs/5_4_size.log $(FLOW_SCRIPTS)/eco_size.tcl
	touch $@

# FILL AND FINAL VIEWS
$(FINAL_STAMP): $(SIZE_STAMP)
	rm -f $(FLOW_DIR)/stamps/6_final.*
	cd $(FLOW_DIR) && $(OPENROAD_RUN) -log logs/6_final.log $(FLOW_SCRIPTS)/finish.tcl
	touch $@

# GDS
# KLayout reads the DEF with the kit's cell and macro LEF files and replaces each cell by
# its layout from the kit's GDS. The technology file names its LEF files relative to the
# DEF, so it is written next to it. The SRAM LEF files declare bit-cell helpers without
# any layout, which are left empty.
KLAYOUT_TECH = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech
KIT_VIEWS    = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_MACROS  = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
GDS_LEFS     = $(KIT_VIEWS)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT_VIEWS)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
               $(foreach macro,$(SRAM_MACROS),$(KIT_VIEWS)/sg13g2_sram/lef/$(macro).lef)
GDS_CELLS    = $(KIT_VIEWS)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
               $(foreach macro,$(SRAM_MACROS),$(KIT_VIEWS)/sg13g2_sram/gds/$(macro).gds)
EMPTY_CELLS  = RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

$(GDS_STAMP): $(FINAL_STAMP)
	rm -f $(FLOW_DIR)/stamps/6_gds.*
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH)/sg13g2.lyt \
	  --output $(FLOW_DIR)/klayout.lyt --lef-files $(GDS_LEFS) --reference-dir $(FLOW_DIR) \
	  --map-files $(KLAYOUT_TECH)/sg13g2.map
	cd $(FLOW_DIR) && GDS_ALLOW_EMPTY='$(EMPTY_CELLS)' klayout -zz -rd design_name=vdsp \
	  -rd in_def=$(FLOW_DIR)/6_final.def -rd in_files="$(GDS_CELLS)" -rd seal_file= \
	  -rd out_file=$(FLOW_DIR)/6_final.gds -rd tech_file=$(FLOW_DIR)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > logs/6_gds.log 2>&1
	touch $@
