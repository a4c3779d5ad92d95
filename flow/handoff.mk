PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR     ?= $(PROJECT_ROOT)/build/flow
HANDOFF_DIR  ?= $(PROJECT_ROOT)/build/handoff
PDK_ROOT     ?= /opt/pdk
FLOW_HOME    ?= /opt/orfs/flow

HANDOFF_THREADS    ?= 2
HANDOFF_PIN_TABLE  ?= $(PROJECT_ROOT)/flow/pins.csv
HANDOFF_WORK        = $(HANDOFF_DIR)/work
HANDOFF_SCRIPTS     = $(PROJECT_ROOT)/flow/scripts
HANDOFF_DATABASE    = $(FLOW_DIR)/6_final.odb
HANDOFF_OPENROAD    = openroad -no_init -threads $(HANDOFF_THREADS) -exit
HANDOFF_OPENROAD_PY = openroad -no_init -threads $(HANDOFF_THREADS) -python -exit

export PROJECT_ROOT FLOW_DIR HANDOFF_DIR HANDOFF_WORK HANDOFF_PIN_TABLE PDK_ROOT FLOW_HOME

HANDOFF_VIEWS = vdsp.gds vdsp.lef vdsp.v vdsp_pg.v vdsp_slow.spef vdsp_fast.spef \
                vdsp_slow.lib vdsp_fast.lib vdsp_func.sdc vdsp_shift.sdc vdsp_scan.rst

.PHONY: handoff handoff-source clean-handoff

handoff: $(HANDOFF_DIR)/SHA256SUMS

# SOURCE
# The views come from the routed database and its GDS alone, so that another database
# can be handed off by naming its folder (FLOW_DIR) without the flow stages. The source
# record names the two files with their sizes and dates. It changes, and so remakes every
# view, when another database is named, even one older than the views.
HANDOFF_SOURCE = $(HANDOFF_WORK)/source
HANDOFF_INPUTS = $(HANDOFF_DATABASE) $(HANDOFF_SOURCE)

$(HANDOFF_WORK):
	mkdir -p $@

handoff-source:

$(HANDOFF_SOURCE): $(HANDOFF_DATABASE) $(FLOW_DIR)/6_final.gds handoff-source | $(HANDOFF_WORK)
	@stat -L -c '%n %s %Y' $(HANDOFF_DATABASE) $(FLOW_DIR)/6_final.gds > $@.tmp
	@cmp -s $@.tmp $@ && rm $@.tmp || mv $@.tmp $@

# GDS
$(HANDOFF_DIR)/vdsp.gds: $(FLOW_DIR)/6_final.gds $(HANDOFF_SOURCE)
	cp $< $@

# NETLISTS
$(HANDOFF_DIR)/vdsp.v $(HANDOFF_DIR)/vdsp_pg.v &: $(HANDOFF_INPUTS) $(HANDOFF_SCRIPTS)/handoff_netlist.tcl
	$(HANDOFF_OPENROAD) -log $(HANDOFF_WORK)/netlist.log $(HANDOFF_SCRIPTS)/handoff_netlist.tcl

# ABSTRACT
# OpenROAD writes the pins and the outline. handoff_lef.py adds the antenna figures of each
# port and replaces the obstructions.
$(HANDOFF_DIR)/vdsp.lef: $(HANDOFF_INPUTS) $(addprefix $(HANDOFF_SCRIPTS)/,handoff_lef.tcl handoff_lef.py)
	$(HANDOFF_OPENROAD) -log $(HANDOFF_WORK)/lef.log $(HANDOFF_SCRIPTS)/handoff_lef.tcl
	$(HANDOFF_OPENROAD_PY) -log $(HANDOFF_WORK)/lef_antenna.log $(HANDOFF_SCRIPTS)/handoff_lef.py

# PARASITICS
$(HANDOFF_DIR)/vdsp_slow.spef $(HANDOFF_DIR)/vdsp_fast.spef &: $(HANDOFF_INPUTS) $(HANDOFF_SCRIPTS)/handoff_spef.tcl
	$(HANDOFF_OPENROAD) -log $(HANDOFF_WORK)/spef.log $(HANDOFF_SCRIPTS)/handoff_spef.tcl

# CONSTRAINTS BY MODE
# Each mode is read as sign-off reads it, on both corners with the extracted parasitics,
# and written back with every delay a number.
$(HANDOFF_DIR)/vdsp_%.sdc: $(PROJECT_ROOT)/constraints/%.sdc $(HANDOFF_INPUTS) $(HANDOFF_SCRIPTS)/handoff_sdc.tcl \
                           $(HANDOFF_DIR)/vdsp_slow.spef $(HANDOFF_DIR)/vdsp_fast.spef
	HANDOFF_MODE=$* $(HANDOFF_OPENROAD) -log $(HANDOFF_WORK)/sdc_$*.log $(HANDOFF_SCRIPTS)/handoff_sdc.tcl

# TIMING MODELS
# The functional constraints without their driving cell, so that no input arc carries
# the delay of a driver that the chip replaces with its own.
$(HANDOFF_WORK)/func_model.sdc: $(PROJECT_ROOT)/constraints/func.sdc | $(HANDOFF_WORK)
	grep -v '^set_driving_cell ' $< > $@.tmp
	test $$(grep -c '^set_driving_cell ' $<) -eq 1
	! grep -q 'set_driving_cell' $@.tmp
	mv $@.tmp $@

# One corner per session: with both corners loaded, the model of the fast corner takes
# the slow delays.
$(HANDOFF_DIR)/vdsp_%.lib: $(HANDOFF_DIR)/vdsp_%.spef $(HANDOFF_WORK)/func_model.sdc $(HANDOFF_INPUTS) \
                           $(HANDOFF_SCRIPTS)/handoff_liberty.tcl
	HANDOFF_CORNER=$* $(HANDOFF_OPENROAD) -log $(HANDOFF_WORK)/liberty_$*.log $(HANDOFF_SCRIPTS)/handoff_liberty.tcl

# SCAN
$(HANDOFF_DIR)/vdsp_scan.rst: $(HANDOFF_INPUTS) $(PROJECT_ROOT)/constraints/shift.sdc \
                              $(HANDOFF_SCRIPTS)/handoff_scan.tcl
	$(HANDOFF_OPENROAD) -log $(HANDOFF_WORK)/scan.log $(HANDOFF_SCRIPTS)/handoff_scan.tcl

# CHECKS AND CHECKSUMS
# The views are checked against each other and the pin table, then read back into
# OpenROAD, which times the block again from them. OpenSTA only warns of a constraint
# that names a missing object, so any warning fails the read-back, except the one for
# the two models that share the library name vdsp. The sums are written only once every
# view has passed.
$(HANDOFF_DIR)/SHA256SUMS: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS)) $(HANDOFF_PIN_TABLE) \
                           $(addprefix $(HANDOFF_SCRIPTS)/,handoff_check.py handoff_readback.tcl)
	rm -f $@
	python3 $(HANDOFF_SCRIPTS)/handoff_check.py $(HANDOFF_DIR) $(FLOW_DIR)/6_final.gds
	$(HANDOFF_OPENROAD) -log $(HANDOFF_WORK)/readback.log $(HANDOFF_SCRIPTS)/handoff_readback.tcl
	! grep -v 'STA-1140' $(HANDOFF_WORK)/readback.log | grep -i 'warning'
	cd $(HANDOFF_DIR) && sha256sum $(HANDOFF_VIEWS) > SHA256SUMS.tmp && mv SHA256SUMS.tmp SHA256SUMS

clean-handoff:
	rm -rf $(HANDOFF_DIR)

# REQUIREMENT 3 TABLES
# Stage balance, fanout and the clone list with the table of every copy, as the own
# checks wrote them on the routed database (make own-checks). A table that is missing
# stops the target.
HANDOFF_TABLES = stage_balance.log stage_balance.rpt fanout.log clone_list.log cloned_registers.txt clone_copies.txt

.PHONY: handoff-tables
handoff-tables:
	mkdir -p $(HANDOFF_DIR)/requirement3
	cp $(addprefix $(OWN_DIR)/,$(HANDOFF_TABLES)) $(HANDOFF_DIR)/requirement3/
