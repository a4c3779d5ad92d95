PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR     ?= $(PROJECT_ROOT)/build/flow
RTL_FILES    ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
FLOW_THREADS ?= 8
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

SYNTH_HASH     := $(call content_hash,$(SYNTH_RTL) $(PROJECT_ROOT)/flow/config.mk $(PROJECT_ROOT)/constraints/func.sdc)
FLOORPLAN_HASH := $(call chain_hash,$(SYNTH_HASH),$(addprefix $(FLOW_SCRIPTS)/,setup.tcl floorplan.tcl pins.tcl pdn.tcl))
PLACE_HASH     := $(call chain_hash,$(FLOORPLAN_HASH),$(addprefix $(FLOW_SCRIPTS)/,place.tcl pins.tcl scan_chains.tcl reports.tcl) $(PROJECT_ROOT)/constraints/func.sdc)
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
$(SYNTH_STAMP):
	rm -rf $(ORFS_WORK) $(FLOW_DIR)/stamps/1_synth.*
	mkdir -p $(FLOW_DIR)/stamps $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk \
	  WORK_HOME=$(ORFS_WORK) NUM_CORES=$(FLOW_THREADS) RTL_FILES="$(SYNTH_RTL)" synth
	cp $(ORFS_RESULTS)/1_2_yosys.v $(FLOW_DIR)/1_synth.v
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
