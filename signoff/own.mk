SHELL := /bin/bash

PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR     ?= $(PROJECT_ROOT)/build/flow
PDK_ROOT     ?= /opt/pdk
FLOW_HOME    ?= /opt/orfs/flow

export PROJECT_ROOT PDK_ROOT FLOW_HOME

# INPUTS
# The routed database by default, since the exit criteria are judged there. Any other
# database can be named, for example OWN_DATABASE=build/flow/3_place.odb. The reset
# simulation runs the RTL unless OWN_RESET_NETLIST names a gate-level netlist.
OWN_DIR           = $(PROJECT_ROOT)/build/own
OWN_DATABASE      ?= $(FLOW_DIR)/6_final.odb
OWN_NETLIST       ?= $(FLOW_DIR)/1_synth.v
OWN_RESET_NETLIST ?=
OWN_CHECKS   = stage-balance fanout clone-list core-skew utilization scan-shift reset-4state

OPENROAD_CHECK = openroad -no_init -exit
OPENROAD_PYTHON = openroad -no_init -python -exit

.PHONY: own-checks $(OWN_CHECKS)

# PROJECT CHECKS
# Each check prints one PASS or FAIL line and keeps its log in build/own. A tool that
# stops without printing one, in a crash for example, still leaves a FAIL line.
own_verdict = status=$$?; grep -q '^\(PASS\|FAIL\) $(1) ' $(OWN_DIR)/$(1).log \
  || echo "FAIL $(1)  cannot run: stopped with status $$status" | tee -a $(OWN_DIR)/$(1).log; \
  [ $$status -eq 0 ]

stage-balance:
	@mkdir -p $(OWN_DIR)
	cd $(PROJECT_ROOT) && set -o pipefail; DATABASE=$(OWN_DATABASE) \
	  $(OPENROAD_CHECK) scripts/stage_balance.tcl 2>&1 | tee $(OWN_DIR)/stage_balance.log; \
	  $(call own_verdict,stage_balance)

fanout:
	@mkdir -p $(OWN_DIR)
	cd $(PROJECT_ROOT) && rm -f $(OWN_DIR)/fanout.log; failed=0; \
	for design in $(OWN_NETLIST) $(OWN_DATABASE); do \
	  output=$$($(OPENROAD_PYTHON) scripts/fanout.py $$design 2>&1); \
	  status=$$?; echo "$$output" | tee -a $(OWN_DIR)/fanout.log; \
	  echo "$$output" | grep -q '^\(PASS\|FAIL\) fanout ' \
	    || echo "FAIL fanout  cannot run on $$design: stopped with status $$status" | tee -a $(OWN_DIR)/fanout.log; \
	  [ $$status -eq 0 ] || failed=1; \
	done; \
	[ $$failed -eq 0 ]

clone-list:
	@mkdir -p $(OWN_DIR)
	cd $(PROJECT_ROOT) && set -o pipefail; DATABASE=$(OWN_DATABASE) \
	  $(OPENROAD_CHECK) scripts/clone_list.tcl 2>&1 | tee $(OWN_DIR)/clone_list.log; \
	  $(call own_verdict,clone_list)

core-skew:
	@mkdir -p $(OWN_DIR)
	cd $(PROJECT_ROOT) && set -o pipefail; DATABASE=$(OWN_DATABASE) \
	  $(OPENROAD_CHECK) scripts/skew.tcl 2>&1 | tee $(OWN_DIR)/core_skew.log; \
	  $(call own_verdict,core_skew)

# The starting utilization is held in CI by check-floorplan. This one records the figure
# of the database it is given.
utilization:
	@mkdir -p $(OWN_DIR)
	cd $(PROJECT_ROOT) && set -o pipefail; \
	  $(OPENROAD_PYTHON) scripts/utilization.py $(OWN_DATABASE) 2>&1 | tee $(OWN_DIR)/utilization.log; \
	  $(call own_verdict,utilization)

scan-shift:
	@mkdir -p $(OWN_DIR)
	cd $(PROJECT_ROOT) && set -o pipefail; \
	  scripts/scan_shift.sh $(OWN_DATABASE) 2>&1 | tee $(OWN_DIR)/scan_shift.log; \
	  $(call own_verdict,scan_shift)

reset-4state:
	@mkdir -p $(OWN_DIR)
	cd $(PROJECT_ROOT) && set -o pipefail; \
	  scripts/reset_4state.sh $(OWN_RESET_NETLIST) 2>&1 | tee $(OWN_DIR)/reset_4state.log; \
	  $(call own_verdict,reset_4state)

# Every check runs, whatever the ones before it gave.
own-checks:
	@failed=0; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check > /dev/null 2>&1 || failed=$$((failed + 1)); \
	done; \
	grep -h '^\(PASS\|FAIL\) ' $(addprefix $(OWN_DIR)/,stage_balance.log fanout.log clone_list.log \
	  core_skew.log utilization.log scan_shift.log reset_4state.log); \
	echo "$$failed of $(words $(OWN_CHECKS)) project checks failed"; \
	[ $$failed -eq 0 ]
